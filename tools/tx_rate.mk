# full-rate transmit cases: the bench run tx_rate in poppy at CACHE_ENTRIES 8 and 20, seeds 1 to 3
TX_RATE_OUT := $(abspath $(BUILD))/$(TOP)/tx_rate
TX_RATE_SIZES ?= 8 20
TX_RATE_SEEDS ?= 1 2 3
TX_RATE_JOBS ?= 6
TX_RATE_ARGS ?=
PDK_ROOT ?= /opt/pdk
PYTHON ?= python3

.PHONY: tx-rate
tx-rate:
	TX_RATE_SIZES="$(TX_RATE_SIZES)" TX_RATE_SEEDS="$(TX_RATE_SEEDS)" TX_RATE_JOBS=$(TX_RATE_JOBS) \
	TX_RATE_ARGS="$(TX_RATE_ARGS)" PDK_ROOT=$(PDK_ROOT) PYTHON=$(PYTHON) tools/tx_rate.sh $(TX_RATE_OUT)

# the bench must catch each planted fault of tb/faults at CACHE_ENTRIES 8, seed 1
TX_RATE_FAULTS ?= $(sort $(wildcard tb/faults/*.patch))

.PHONY: tx-rate-faults
tx-rate-faults:
	@[ -n "$(TX_RATE_FAULTS)" ] || { echo "tx-rate-faults: FAIL: no patch in tb/faults"; exit 1; }
	TX_RATE_JOBS=$(TX_RATE_JOBS) PDK_ROOT=$(PDK_ROOT) PYTHON=$(PYTHON) \
	tools/tx_rate_faults.sh $(TX_RATE_OUT)/faults $(TX_RATE_FAULTS)

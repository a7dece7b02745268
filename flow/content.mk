# A rule lists $(call content,NAME,FILES,VARIABLES) among its prerequisites in place of FILES. The stamp
# holds the sha256 of each file and the value of each variable, and it is rewritten only when that text
# changes, so new file dates alone rerun nothing.
CONTENT_DIR := $(abspath $(BUILD))/$(TOP)/content

# The checkout's own path is cut out of the values, so that a clone elsewhere writes the same stamp.
content_quote = '$(subst ','\'',$1)'
content_list = $(if $1,sha256sum -- $1;) printf '%s\n' \
    $(foreach variable,$2,$(call content_quote,$(variable)=$(subst $(CURDIR)/,,$($(variable)))))

# Existing stamps are refreshed while the makefiles are read, so that make -n and make -q decide as a
# real run would. A missing input file stays a prerequisite, and make stops on it.
content = $(eval content_files.$1 := $2)$(eval content_variables.$1 := $3) \
    $(call content_refresh,$(CONTENT_DIR)/$1.sha256,$2,$3)$(CONTENT_DIR)/$1.sha256 $(filter-out $(wildcard $2),$2)

content_refresh = $(shell test ! -f $1 || { { $(call content_list,$2,$3); } > $1.$$$$ 2>/dev/null; \
    if cmp -s $1.$$$$ $1; then rm -f $1.$$$$; else mv -f $1.$$$$ $1 || { rm -f $1.$$$$; exit 1; }; fi; }) \
    $(if $(filter 0,$(.SHELLSTATUS)),,$(error cannot refresh the stamp $1))

# first stamp of a new build folder
$(CONTENT_DIR)/%.sha256:
	@mkdir -p $(@D)
	@{ $(call content_list,$(content_files.$*),$(content_variables.$*)); } > $@.new 2>/dev/null; mv -f $@.new $@

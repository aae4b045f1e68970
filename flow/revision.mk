# the sign-off's netlist and parasitics timed on the kit's cell library and on
# the platform's copy that the sign-off reads, one session a library, mode and
# corner, so that no other corner's views are loaded
REVISION_DIR := $(or $(BUILD),build)/revision$(GRADE_SUFFIX)
REVISION_LIBRARIES := platform kit
REVISION_MODES := func shift
REVISION_CORNERS := slow typ fast
REVISION_TABLE := runs/library_revision$(CONFIG_SUFFIX)$(GRADE_SUFFIX).rst

# sign-off corner, its role and the sram views' corner
revision_corner_slow := slow_1p08V_125C slow slow_1p08V_125C
revision_corner_typ := typ_1p20V_25C typical typ_1p20V_25C
revision_corner_fast := fast_1p32V_m40C fast fast_1p32V_m55C

revision_cells_platform := $(PLATFORM_DIR)/lib
revision_cells_kit := $(KIT_REF)/sg13g2_stdcell/lib
revision_sdc_func := $(PERIOD_SDC) constraints/func.sdc
revision_sdc_shift := $(SHIFT_SDC)

# An sram view is the sign-off's rewritten copy where it made one, else the
# platform's, else the kit's, as the sign-off chooses.
# $(call revision_sram,cell,corner)
revision_sram = $(firstword $(wildcard $(SIGNOFF_RUN_DIR)/liberty$(PLATFORM_DIR)/lib/$(1)_$(2).lib \
  $(PLATFORM_DIR)/lib/$(1)_$(2).lib) $(KIT_REF)/sg13g2_sram/lib/$(1)_$(2).lib)

# $(call revision_liberty,library,corner)
revision_liberty = $(revision_cells_$(1))/sg13g2_stdcell_$(word 1,$(revision_corner_$(2))).lib \
  $(foreach cell,$(SRAM_CELLS),$(call revision_sram,$(cell),$(word 3,$(revision_corner_$(2)))))

# $(call revision_session,library,mode,corner)
define revision_session
$(REVISION_DIR)/$(1)_$(2)_$(3).tsv: scripts/library_revision.tcl $(revision_sdc_$(2)) $(call revision_liberty,$(1),$(3)) \
    $(SIGNOFF_RUN_DIR)/layout/final.v $(SIGNOFF_RUN_DIR)/parasitics/$(word 1,$(revision_corner_$(3))).spef
	@mkdir -p $(REVISION_DIR)
	@echo "library revision: $(CONFIG_NAME) $(1) $(2) $(3)"
	@start=$$$$(date +%s); \
	REVISION_LIBERTY="$(call revision_liberty,$(1),$(3))" REVISION_MACROS="$(SRAM_CELLS)" \
	  REVISION_NETLIST=$(SIGNOFF_RUN_DIR)/layout/final.v \
	  REVISION_SPEF=$(SIGNOFF_RUN_DIR)/parasitics/$(word 1,$(revision_corner_$(3))).spef \
	  REVISION_SDC="$(revision_sdc_$(2))" REVISION_MODE=$(2) REVISION_CORNER=$(word 1,$(revision_corner_$(3))) \
	  REVISION_ROLE=$(word 2,$(revision_corner_$(3))) REVISION_ROOT=$(CURDIR) REVISION_RESULT=$$@ \
	  $(call run_timer,scripts/library_revision.tcl,$(REVISION_DIR)/$(1)_$(2)_$(3).log); \
	echo "$$$$(( $$$$(date +%s) - start ))" > $(REVISION_DIR)/$(1)_$(2)_$(3).time
endef

$(foreach library,$(REVISION_LIBRARIES),$(foreach mode,$(REVISION_MODES),$(foreach corner,$(REVISION_CORNERS),\
  $(eval $(call revision_session,$(library),$(mode),$(corner))))))

REVISION_RESULTS := $(foreach library,$(REVISION_LIBRARIES),$(foreach mode,$(REVISION_MODES),\
  $(foreach corner,$(REVISION_CORNERS),$(REVISION_DIR)/$(library)_$(mode)_$(corner).tsv)))
REVISION_COMPARE = $(PYTHON) scripts/library_revision.py --name $(CONFIG_NAME) --signoff $(SIGNOFF_RUN_DIR)

$(REVISION_TABLE): scripts/library_revision.py $(REVISION_RESULTS) $(SIGNOFF_RUN_DIR)/report.json
	$(REVISION_COMPARE) --results $(REVISION_DIR) --out $@ \
	  --target library-revision$(subst _,-,$(or $(GRADE_SUFFIX),$(CONFIG_SUFFIX)))

library-revision: $(REVISION_TABLE) check-library-revision-bad

# the platform's slow setup figure 20 ps better than it was timed, and a
# result cut short, must each fail
REVISION_BAD_DIR := $(REVISION_DIR)/bad

check-library-revision-bad: $(REVISION_RESULTS)
	rm -rf $(REVISION_BAD_DIR)
	@mkdir -p $(REVISION_BAD_DIR)/changed $(REVISION_BAD_DIR)/short
	cp $(REVISION_DIR)/*.tsv $(REVISION_DIR)/*.sdc $(REVISION_DIR)/*.time $(REVISION_BAD_DIR)/changed
	cp $(REVISION_DIR)/*.tsv $(REVISION_DIR)/*.sdc $(REVISION_DIR)/*.time $(REVISION_BAD_DIR)/short
	awk -F '\t' -v OFS='\t' '$$1 == "worst" && $$2 == "max" { $$3 = sprintf("%.6f", $$3 + 0.02) } { print }' \
	  $(REVISION_DIR)/platform_func_slow.tsv > $(REVISION_BAD_DIR)/changed/platform_func_slow.tsv
	@! cmp -s $(REVISION_DIR)/platform_func_slow.tsv $(REVISION_BAD_DIR)/changed/platform_func_slow.tsv \
	  || { echo "no worst setup line in $(REVISION_DIR)/platform_func_slow.tsv"; exit 1; }
	sed '/^end$$/d' $(REVISION_DIR)/kit_shift_fast.tsv > $(REVISION_BAD_DIR)/short/kit_shift_fast.tsv
	@if $(REVISION_COMPARE) --results $(REVISION_BAD_DIR)/changed --out $(REVISION_BAD_DIR)/changed.rst \
	    > $(REVISION_BAD_DIR)/changed.log 2>&1; then \
	  cat $(REVISION_BAD_DIR)/changed.log; echo "library revision passed a platform figure off the sign-off's"; exit 1; fi
	@grep "^FAIL func slow setup: the platform revision gives" $(REVISION_BAD_DIR)/changed.log
	@if $(REVISION_COMPARE) --results $(REVISION_BAD_DIR)/short --out $(REVISION_BAD_DIR)/short.rst \
	    > $(REVISION_BAD_DIR)/short.log 2>&1; then \
	  cat $(REVISION_BAD_DIR)/short.log; echo "library revision passed a result cut short"; exit 1; fi
	@grep "kit_shift_fast.tsv.* ends early" $(REVISION_BAD_DIR)/short.log
	@echo "library revision check failed both bad cases as it should"

.PHONY: library-revision check-library-revision-bad

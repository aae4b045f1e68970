# supply openings of the hand-off abstract
# The layout tool's abstract blocks every layer over the whole outline, and no
# layer lies above TopMetal2. The hand-off LEF opens TopMetal2 over each supply
# pin shape and the strips from its ends to the outline, widened by TM2.b on
# both sides, so that a chip strap can join it. An opening only as wide as the
# pin leaves the obstruction on the pin's edges, which the router reports as a
# short. The GDS must hold no other TopMetal2 inside the widened opening.
SUPPLY_ABSTRACT := $(ROUTED_DIR)/abstract.lef
SUPPLY_LEF := $(HANDOFF_DIR)/$(VIEW_NAME).lef
SUPPLY_GDS := $(HANDOFF_DIR)/$(VIEW_NAME).gds
SUPPLY_STRIPS_DIR := $(ROUTED_DIR)/supply_strips
SUPPLY_TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SUPPLY_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
SUPPLY_LAYERS := TopMetal2=TM2_b
SUPPLY_KIT = --layer-map $(PLATFORM_DIR)/sg13g2.map --rules $(SUPPLY_RULES) $(addprefix --layer ,$(SUPPLY_LAYERS))
SUPPLY_OPENINGS = $(PYTHON) scripts/lef_supply_openings.py --abstract $(SUPPLY_ABSTRACT) $(SUPPLY_KIT)
SUPPLY_CHECK = $(PYTHON) scripts/check_supply_strips.py --lef $(SUPPLY_LEF) --tech-lef $(SUPPLY_TECH_LEF) $(SUPPLY_KIT)

# the opened abstract goes into the hand-off only after the layout tool has read it back
$(SUPPLY_LEF): scripts/lef_supply_openings.py scripts/supply_views.py $(SUPPLY_ABSTRACT) $(SUPPLY_GDS)
	@mkdir -p $(SUPPLY_STRIPS_DIR) $(dir $@)
	$(SUPPLY_OPENINGS) --gds $(SUPPLY_GDS) --out $(SUPPLY_STRIPS_DIR)/$(VIEW_NAME).lef \
	  $(call run_plan,$(SUPPLY_STRIPS_DIR)/openings.log)
	printf '%s\n' 'read_lef $(SUPPLY_TECH_LEF)' 'read_lef $(SUPPLY_STRIPS_DIR)/$(VIEW_NAME).lef' \
	  'if {[[ord::get_db] findMaster $(TOP)] eq "NULL"} { error "no macro $(TOP) read" }' \
	  > $(SUPPLY_STRIPS_DIR)/read_lef.tcl
	$(call run_layout,$(SUPPLY_STRIPS_DIR)/read_lef.tcl,$(SUPPLY_STRIPS_DIR)/read_lef.log)
	cp $(SUPPLY_STRIPS_DIR)/$(VIEW_NAME).lef $@

check-supply-strips: $(SUPPLY_LEF) $(SUPPLY_GDS) $(SUPPLY_ABSTRACT) check-supply-strips-bad
	$(SUPPLY_CHECK) --gds $(SUPPLY_GDS) --abstract $(SUPPLY_ABSTRACT) $(call run_plan,$(SUPPLY_STRIPS_DIR)/check.txt)

# the GDS with a TopMetal2 square in the west strip of the lowest VDD strap:
# the check must fail on that pin alone, and the openings must not be written
SUPPLY_BAD_NET := VDD
SUPPLY_BAD_CENTRE := 83.16
SUPPLY_BAD_GDS := $(SUPPLY_STRIPS_DIR)/bad.gds

$(SUPPLY_BAD_GDS): scripts/check_supply_strips.py scripts/supply_views.py $(SUPPLY_LEF) $(SUPPLY_GDS)
	@mkdir -p $(dir $@)
	$(SUPPLY_CHECK) --gds $(SUPPLY_GDS) --write-bad $@ --bad-pin $(SUPPLY_BAD_NET):$(SUPPLY_BAD_CENTRE)

check-supply-strips-bad: $(SUPPLY_BAD_GDS) scripts/lef_supply_openings.py scripts/supply_views.py $(SUPPLY_ABSTRACT)
	@if $(SUPPLY_CHECK) --gds $(SUPPLY_BAD_GDS) > $(SUPPLY_STRIPS_DIR)/bad.log 2>&1; then \
	  cat $(SUPPLY_STRIPS_DIR)/bad.log; echo "supply strip check passed a GDS with a shape in a strip"; exit 1; fi
	@grep "^FAIL $(SUPPLY_BAD_NET) TopMetal2 horizontal $(SUPPLY_BAD_CENTRE): foreign" $(SUPPLY_STRIPS_DIR)/bad.log
	@grep "^FAIL supply strips: 1 of" $(SUPPLY_STRIPS_DIR)/bad.log
	@rm -f $(SUPPLY_STRIPS_DIR)/bad.lef
	@if $(SUPPLY_OPENINGS) --gds $(SUPPLY_BAD_GDS) --out $(SUPPLY_STRIPS_DIR)/bad.lef \
	    > $(SUPPLY_STRIPS_DIR)/bad_openings.log 2>&1; then \
	  cat $(SUPPLY_STRIPS_DIR)/bad_openings.log; echo "supply openings were written over a shape in a strip"; exit 1; fi
	@if [ -e $(SUPPLY_STRIPS_DIR)/bad.lef ]; then echo "a failed opening left $(SUPPLY_STRIPS_DIR)/bad.lef"; exit 1; fi
	@grep "^FAIL supply pin $(SUPPLY_BAD_NET) TopMetal2 horizontal $(SUPPLY_BAD_CENTRE): the west strip" \
	  $(SUPPLY_STRIPS_DIR)/bad_openings.log
	@echo "supply strip check and openings failed the bad case as they should"

.PHONY: check-supply-strips check-supply-strips-bad

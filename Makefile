# Azores-MV build

TOP := azores_mv
BUILD := build/flow
PDK_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TILE_MASTER := RM_IHPSG13_1P_2048x64_c2_bm_bist
ACC_MASTER := RM_IHPSG13_2P_1024x32_c2_bm_bist

include tools/tools.mk

# sources: design.json when it exists, else the package first and every module
ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILE ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["flow"]["sdc"][0])')
else
RTL_FILES ?= rtl/azores_mv_pkg.sv $(filter-out rtl/azores_mv_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILE ?= constraints/func.sdc
endif

# Synthesis reads a copy of the sources, which the equivalence check reads
# again, so that both see the same RTL.
SOURCE_FILES = $(addprefix $(BUILD)/synth/source/,$(RTL_FILES))

# Kit views, slow and fast corners, macros last. The platform's copies of the
# kit come first, as sign-off reads them, so that the DEF's vias and the
# timing agree. The SRAMs' fast views are characterized at -55 C, the cells'
# at -40 C.
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
LIB_FILES := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM)/lib/$(TILE_MASTER)_slow_1p08V_125C.lib \
  $(PDK_REF)/sg13g2_sram/lib/$(ACC_MASTER)_slow_1p08V_125C.lib
FAST_LIB_FILES := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PLATFORM)/lib/$(TILE_MASTER)_fast_1p32V_m55C.lib \
  $(PDK_REF)/sg13g2_sram/lib/$(ACC_MASTER)_fast_1p32V_m55C.lib
LEF_FILES := $(PLATFORM)/lef/sg13g2_tech.lef \
  $(PLATFORM)/lef/sg13g2_stdcell.lef \
  $(PLATFORM)/lef/$(TILE_MASTER).lef \
  $(PDK_REF)/sg13g2_sram/lef/$(ACC_MASTER).lef

GDS_FILES := $(PLATFORM)/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/$(TILE_MASTER).gds \
  $(PDK_REF)/sg13g2_sram/gds/$(ACC_MASTER).gds

# Each stage is keyed by the content of its inputs and by the key of the
# stage before, so a stage runs again only when something that it reads has
# changed, whatever the files' dates.
content_key = $(shell (cat $(1) && echo '$(2)') | sha256sum | cut -c1-16)
SYNTH_KEY := $(call content_key,$(RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) tools/tools.mk flow/unit_cells.py,$(RTL_FILES) $(SDC_FILE) $(LIB_FILES))
FLOOR_KEY := $(call content_key,flow/settings.tcl flow/setup.tcl flow/floorplan.tcl flow/pins.tcl reference/release-1.0/floorplan.def flow/scan_insert.tcl flow/pdn.tcl,$(SYNTH_KEY) $(LEF_FILES))
PLACE_KEY := $(call content_key,flow/settings.tcl flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl flow/picture.tcl tools/tools.mk,$(FLOOR_KEY))
EQ_KEY := $(call content_key,flow/eq_netlist.tcl $(EQ_JOB),$(PLACE_KEY))
CTS_KEY := $(call content_key,flow/settings.tcl flow/setup.tcl flow/clocks.tcl flow/cts.tcl tools/tools.mk,$(PLACE_KEY) $(FAST_LIB_FILES))
GROUTE_KEY := $(call content_key,flow/settings.tcl flow/setup.tcl flow/clocks.tcl flow/groute.tcl flow/congestion.tcl tools/tools.mk,$(CTS_KEY))
ROUTE_KEY := $(call content_key,flow/settings.tcl flow/setup.tcl flow/clocks.tcl flow/route.tcl flow/picture.tcl tools/tools.mk,$(GROUTE_KEY))
GDS_KEY := $(call content_key,flow/gds.py tools/tools.mk,$(ROUTE_KEY) $(GDS_FILES))

STAMP := $(BUILD)/stamps
FLOW_ENV := FLOW_BUILD=$(BUILD) FLOW_SDC=$(SDC_FILE) FLOW_NETLIST=$(BUILD)/synth/$(TOP).v \
  FLOW_LEFS="$(LEF_FILES)" FLOW_LIBS="$(LIB_FILES)" FLOW_FAST_LIBS="$(FAST_LIB_FILES)" \
  FLOW_CTS_ARGS="$(PNR_CTS_ARGS)" FLOW_STEP_TCL="$(PNR_STEP_TCL)"
CHECK_FLOORPLAN := python3 scripts/check_floorplan.py --settings flow/settings.tcl \
  --scan $(BUILD)/reports/scan_chains.txt --lef $(LEF_FILES)

.PHONY: synth floorplan place cts groute route gds ci-flow equiv check-floorplan check-tools ci doc-picture check-floorplan-selftest check-frozen-floorplan-selftest clean-flow

synth: $(STAMP)/synth.$(SYNTH_KEY)
floorplan: $(STAMP)/floorplan.$(FLOOR_KEY)
place: $(STAMP)/place.$(PLACE_KEY)
equiv: $(STAMP)/equiv.$(EQ_KEY)
cts: $(STAMP)/cts.$(CTS_KEY)
groute: $(STAMP)/groute.$(GROUTE_KEY)
route: $(STAMP)/route.$(ROUTE_KEY)
gds: $(STAMP)/gds.$(GDS_KEY)

$(STAMP)/synth.$(SYNTH_KEY):
	@test -f $(SDC_FILE) || { echo "synth: no constraints at $(SDC_FILE)"; exit 1; }
	@mkdir -p $(BUILD)/synth $(BUILD)/reports $(STAMP)
	@rm -rf $(STAMP)/synth.* $(BUILD)/synth/stages $(BUILD)/synth/source
	@echo "synth: $(words $(RTL_FILES)) sources, constraints $(SDC_FILE), log $(BUILD)/synth/synth.log"
	@tar cf - $(RTL_FILES) | (mkdir -p $(BUILD)/synth/source && cd $(BUILD)/synth/source && tar xf -)
	@$(call SYNTH_RUN,$(BUILD)/synth) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@grep -E "FLOW-040|FLOW-042|PROOF-001" $(BUILD)/synth/synth.log || true
	@python3 flow/unit_cells.py $(BUILD)/synth/$(TOP).v $(LIB_FILES) | tee $(BUILD)/reports/1_synth_units.txt
	@touch $@

$(STAMP)/floorplan.$(FLOOR_KEY): $(STAMP)/synth.$(SYNTH_KEY)
	@rm -f $(STAMP)/floorplan.*
	@echo "floorplan: log $(BUILD)/2_floorplan.log"
	@$(FLOW_ENV) $(call PNR_RUN,flow/floorplan.tcl,$(BUILD)/2_floorplan.log) > /dev/null 2>&1 || { tail -20 $(BUILD)/2_floorplan.log; exit 1; }
	@grep -E "^(outline|zones|scan):|Design area" $(BUILD)/2_floorplan.log
	@touch $@

$(STAMP)/place.$(PLACE_KEY): $(STAMP)/floorplan.$(FLOOR_KEY)
	@rm -f $(STAMP)/place.*
	@echo "place: log $(BUILD)/3_place.log"
	@$(FLOW_ENV) $(call PNR_RUN,flow/place.tcl,$(BUILD)/3_place.log) > /dev/null 2>&1 || { tail -20 $(BUILD)/3_place.log; exit 1; }
	@grep -E "^(scan|timing):|Design area" $(BUILD)/3_place.log
	@$(FLOW_ENV) $(call PICTURE_RUN,flow/picture.tcl,$(BUILD)/3_place_picture.log) > /dev/null 2>&1 || { tail -20 $(BUILD)/3_place_picture.log; exit 1; }
	@grep -E "^picture:" $(BUILD)/3_place_picture.log
	@touch $@

$(STAMP)/cts.$(CTS_KEY): $(STAMP)/place.$(PLACE_KEY)
	@rm -f $(STAMP)/cts.*
	@echo "cts: log $(BUILD)/4_cts.log"
	@$(FLOW_ENV) $(call PNR_RUN,flow/cts.tcl,$(BUILD)/4_cts.log) > /dev/null 2>&1 || { tail -20 $(BUILD)/4_cts.log; exit 1; }
	@grep -E "^(clocks: (taps|SRAM|clk_|[0-9]+ gates)|sram:|timing:)|Design area" $(BUILD)/4_cts.log
	@touch $@

$(STAMP)/groute.$(GROUTE_KEY): $(STAMP)/cts.$(CTS_KEY)
	@rm -f $(STAMP)/groute.*
	@echo "groute: log $(BUILD)/5_groute.log"
	@$(FLOW_ENV) $(call PNR_RUN,flow/groute.tcl,$(BUILD)/5_groute.log) > /dev/null 2>&1 || { tail -20 $(BUILD)/5_groute.log; exit 1; }
	@grep -E "^(congestion|antennas|sram|timing):" $(BUILD)/5_groute.log
	@$(FLOW_ENV) $(call MAP_RUN,flow/congestion.tcl,$(BUILD)/5_groute_map.log) > /dev/null 2>&1 || { tail -20 $(BUILD)/5_groute_map.log; exit 1; }
	@grep -E "^picture:" $(BUILD)/5_groute_map.log
	@touch $@

$(STAMP)/route.$(ROUTE_KEY): $(STAMP)/groute.$(GROUTE_KEY)
	@rm -f $(STAMP)/route.*
	@echo "route: log $(BUILD)/6_route.log"
	@$(FLOW_ENV) $(call PNR_RUN,flow/route.tcl,$(BUILD)/6_route.log) > /dev/null 2>&1 || { tail -20 $(BUILD)/6_route.log; exit 1; }
	@grep -E "^(route|sram|timing):|Design area" $(BUILD)/6_route.log
	@$(FLOW_ENV) FLOW_PICTURE=6_final FLOW_PICTURE_WIRES=1 $(call PICTURE_RUN,flow/picture.tcl,$(BUILD)/6_final_picture.log) > /dev/null 2>&1 || { tail -20 $(BUILD)/6_final_picture.log; exit 1; }
	@grep -E "^picture:" $(BUILD)/6_final_picture.log
	@touch $@

# The merge names every LEF itself, because the technology file looks for
# them beside the DEF and would drop the signal vias with a warning alone.
$(STAMP)/gds.$(GDS_KEY): $(STAMP)/route.$(ROUTE_KEY)
	@rm -f $(STAMP)/gds.* $(BUILD)/6_final.gds
	@echo "gds: log $(BUILD)/6_final_gds.log"
	@$(call GDS_RUN,$(BUILD)/6_final.def,$(BUILD)/6_final.gds) > $(BUILD)/6_final_gds.log 2>&1 || { tail -20 $(BUILD)/6_final_gds.log; exit 1; }
	@grep -E "^gds:" $(BUILD)/6_final_gds.log
	@touch $@

# CI: the flow through placement, its checks, then the floorplan targets
ci-flow: place
	@echo "ci-flow: checks, log $(BUILD)/ci_checks.log"
	@$(FLOW_ENV) $(call PNR_RUN,flow/checks.tcl,$(BUILD)/ci_checks.log) > /dev/null 2>&1; status=$$?; \
	  grep -E "^check|^  " $(BUILD)/ci_checks.log; \
	  grep -q "^check: all checks passed" $(BUILD)/ci_checks.log && test $$status -eq 0
	@$(CHECK_FLOORPLAN) --def $(BUILD)/3_place.def --same-as $(REFERENCE_DIR)/floorplan.def

check-floorplan:
	@$(CHECK_FLOORPLAN) --def $(BUILD)/3_place.def

# The check must fail on the placed design with one bank turned through 180 degrees.
check-floorplan-selftest: place
	@mkdir -p $(BUILD)/selftest
	@sed -E '/ g_bank\\\[4\\\]\.u_bank_slice\.u_tile_sram\.u_macro /s/\) N ;/) S ;/' \
	  $(BUILD)/3_place.def > $(BUILD)/selftest/rotated.def
	@! cmp -s $(BUILD)/3_place.def $(BUILD)/selftest/rotated.def || { echo "selftest: bank 4 was not rotated"; exit 1; }
	@$(CHECK_FLOORPLAN) --def $(BUILD)/selftest/rotated.def > $(BUILD)/selftest/check.log 2>&1; \
	  status=$$?; grep -E "FAIL|bank 4" $(BUILD)/selftest/check.log; \
	  if [ $$status -eq 0 ]; then echo "selftest: the check passed a rotated bank"; exit 1; fi
	@echo "selftest: the floorplan check failed on the rotated bank, as it must"

# The comparison with the ECO's start must fail when one bank has moved by a
# single site.
check-frozen-floorplan-selftest: place
	@mkdir -p $(BUILD)/selftest
	@awk '/ g_bank\\\[4\\\]\.u_bank_slice\.u_tile_sram\.u_macro / && match($$0, /FIXED \( [0-9]+/) { \
	  x = substr($$0, RSTART + 8, RLENGTH - 8); $$0 = substr($$0, 1, RSTART + 7) (x + 480) substr($$0, RSTART + RLENGTH) } {print}' \
	  $(BUILD)/3_place.def > $(BUILD)/selftest/moved.def
	@! cmp -s $(BUILD)/3_place.def $(BUILD)/selftest/moved.def || { echo "selftest: bank 4 was not moved"; exit 1; }
	@$(CHECK_FLOORPLAN) --def $(BUILD)/selftest/moved.def --same-as $(BUILD)/3_place.def > $(BUILD)/selftest/frozen.log 2>&1; \
	  status=$$?; grep -E "FAIL|bank\\[4\\]" $(BUILD)/selftest/frozen.log; \
	  if [ $$status -eq 0 ] || ! grep -q "FAIL frozen" $(BUILD)/selftest/frozen.log; then \
	    echo "selftest: the frozen floorplan check passed a moved bank"; exit 1; fi
	@echo "selftest: the frozen floorplan check failed on the moved bank, as it must"

# The checker refuses inputs in its own folder and paths through links, so
# it runs in the real folder with its inputs one folder below.
comma := ,
empty :=
space := $(empty) $(empty)
$(STAMP)/equiv.$(EQ_KEY): $(STAMP)/place.$(PLACE_KEY)
	@rm -rf $(STAMP)/equiv.* $(BUILD)/eq
	@mkdir -p $(BUILD)/eq/in
	@echo "equivalence: placed netlist without scan outputs, log $(BUILD)/eq/check.log"
	@$(FLOW_ENV) $(call PNR_RUN,flow/eq_netlist.tcl,$(BUILD)/eq/netlist.log) > /dev/null 2>&1 || { tail -20 $(BUILD)/eq/netlist.log; exit 1; }
	@$(call EQ_REF_RUN,$(BUILD)/eq/in/ref.v) > $(BUILD)/eq/ref.log 2>&1 || { tail -20 $(BUILD)/eq/ref.log; exit 1; }
	@cp -r $(BUILD)/synth/stages $(BUILD)/eq/in/stages
	@sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|' \
	  -e "s|@LIBS@|$(subst $(space),$(comma) ,$(strip $(foreach lib,$(LIB_FILES),'$(lib)')))|" \
	  $(EQ_JOB) > $(BUILD)/eq/job.yaml
	@cd "$$(realpath $(BUILD)/eq)" && $(call EQ_RUN,job.yaml) > check.log 2>&1; status=$$?; tail -5 check.log; \
	  test $$status -eq 0 || { echo "equivalence: exit $$status, not proved"; exit 1; }
	@touch $@

# Timing ECO of the raised revision on the routed database, with its own
# layout, GDS and equivalence proof of the netlist that it leaves, and its
# start as a database that the frozen comparison reads
ECO_DIR := build/eco/r90
ECO_KEY := $(call content_key,flow/eco.tcl flow/eco_start.tcl flow/settings.tcl flow/setup.tcl flow/clocks.tcl tools/tools.mk,$(GDS_KEY))
ECO_EQ_KEY := $(call content_key,flow/eq_netlist.tcl $(EQ_JOB),$(ECO_KEY))

.PHONY: eco eco-equiv

eco: $(STAMP)/eco.$(ECO_KEY)
eco-equiv: $(STAMP)/eco_equiv.$(ECO_EQ_KEY)

$(STAMP)/eco.$(ECO_KEY): $(STAMP)/gds.$(GDS_KEY)
	@rm -rf $(STAMP)/eco.* $(ECO_DIR)
	@mkdir -p $(ECO_DIR)
	@echo "eco: raised revision, log $(ECO_DIR)/eco.log"
	@$(FLOW_ENV) FLOW_ECO_DIR=$(ECO_DIR) $(call PNR_RUN,flow/eco.tcl,$(ECO_DIR)/eco.log) > /dev/null 2>&1 || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	@grep -E "^eco:" $(ECO_DIR)/eco.log
	@$(FLOW_ENV) FLOW_ECO_DIR=$(ECO_DIR) $(call START_DB_RUN,flow/eco_start.tcl,$(ECO_DIR)/start.log) > /dev/null 2>&1 || { tail -20 $(ECO_DIR)/start.log; exit 1; }
	@grep -E "^eco:" $(ECO_DIR)/start.log
	@$(call GDS_RUN,$(ECO_DIR)/6_final.def,$(ECO_DIR)/6_final.gds) > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }
	@grep -E "^gds:" $(ECO_DIR)/gds.log
	@touch $@

$(STAMP)/eco_equiv.$(ECO_EQ_KEY): $(STAMP)/eco.$(ECO_KEY) $(STAMP)/synth.$(SYNTH_KEY)
	@rm -rf $(STAMP)/eco_equiv.* $(ECO_DIR)/eq
	@mkdir -p $(ECO_DIR)/eq/in
	@echo "equivalence: ECO netlist without scan outputs, log $(ECO_DIR)/eq/check.log"
	@$(FLOW_ENV) FLOW_EQ_DB=$(ECO_DIR)/6_final.odb FLOW_EQ_DIR=$(ECO_DIR)/eq \
	  $(call PNR_RUN,flow/eq_netlist.tcl,$(ECO_DIR)/eq/netlist.log) > /dev/null 2>&1 || { tail -20 $(ECO_DIR)/eq/netlist.log; exit 1; }
	@$(call EQ_REF_RUN,$(ECO_DIR)/eq/in/ref.v) > $(ECO_DIR)/eq/ref.log 2>&1 || { tail -20 $(ECO_DIR)/eq/ref.log; exit 1; }
	@cp -r $(BUILD)/synth/stages $(ECO_DIR)/eq/in/stages
	@sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|' \
	  -e "s|@LIBS@|$(subst $(space),$(comma) ,$(strip $(foreach lib,$(LIB_FILES),'$(lib)')))|" \
	  $(EQ_JOB) > $(ECO_DIR)/eq/job.yaml
	@cd "$$(realpath $(ECO_DIR)/eq)" && $(call EQ_RUN,job.yaml) > check.log 2>&1; status=$$?; tail -5 check.log; \
	  test $$status -eq 0 || { echo "equivalence: exit $$status, not proved"; exit 1; }
	@touch $@

# The 105 MHz revision: timing ECO rounds on the base revision's routed
# database. Each round times the previous layout on sign-off's extraction
# (a parasitics-only sign-off run), and is a stage of its own, keyed by its settings
# (flow/eco/r105-round-N.tcl), the round script and the previous round, so
# that make restarts from the round that changed. Each round's netlist gets
# the equivalence proof; the revision's layout is the last round's.
R105_PERIOD := 9.524
R105_DIR := build/eco/r105
R105_ROUNDS := 1
R105_LAST := $(lastword $(R105_ROUNDS))
R105_ROUND_FILES := flow/eco_round.tcl flow/settings.tcl flow/setup.tcl flow/clocks.tcl tools/tools.mk
R105_KEY_0 := $(GDS_KEY)
R105_FROM_0 := $(BUILD)
$(foreach n,$(R105_ROUNDS),$(eval R105_KEY_$(n) := $(call content_key,$(R105_ROUND_FILES) flow/eco/r105-round-$(n).tcl,$(R105_KEY_$(shell echo $$(($(n) - 1)))) round $(n))))
$(foreach n,$(R105_ROUNDS),$(eval R105_FROM_$(n) := $(R105_DIR)/round-$(n)))
R105_KEY := $(call content_key,flow/eco_start.tcl flow/gds.py,$(R105_KEY_$(R105_LAST)))
R105_EQ_KEYS := $(foreach n,$(R105_ROUNDS),$(call content_key,flow/eq_netlist.tcl $(EQ_JOB),$(R105_KEY_$(n))))

.PHONY: eco-r105 eco-r105-equiv eco-r105-paths $(foreach n,$(R105_ROUNDS),eco-r105-round-$(n))

eco-r105: $(STAMP)/r105.$(R105_KEY)
eco-r105-equiv: $(foreach n,$(R105_ROUNDS),$(STAMP)/r105_equiv_$(n).$(word $(n),$(R105_EQ_KEYS)))

# One round: N, the previous round
define r105_round
eco-r105-round-$(1): $$(STAMP)/r105_round_$(1).$$(R105_KEY_$(1))

$$(STAMP)/r105_round_$(1).$$(R105_KEY_$(1)): $(if $(filter 0,$(2)),$$(STAMP)/gds.$$(GDS_KEY),$$(STAMP)/r105_round_$(2).$$(R105_KEY_$(2)))
	@rm -rf $$(STAMP)/r105_round_$(1).* $$(STAMP)/r105.* $$(R105_DIR)/round-$(1)
	@mkdir -p $$(R105_DIR)/round-$(1)
	@echo "eco: 105 MHz round $(1), log $$(R105_DIR)/round-$(1)/eco.log"
	@signoff run signoff/azores_mv_r105.toml -D eco_dir=$$(R105_FROM_$(2)) --only parasitics \
	  --out $$(R105_DIR)/round-$(1)/from > $$(R105_DIR)/round-$(1)/from.log 2>&1 || { cat $$(R105_DIR)/round-$(1)/from.log; exit 1; }
	@$$(FLOW_ENV) FLOW_ECO_FROM=$$(R105_FROM_$(2)) FLOW_ECO_START=$$(R105_DIR)/start_cells.tsv \
	  FLOW_ECO_SPEF_SLOW=$$(R105_DIR)/round-$(1)/from/parasitics/slow_1p08V_125C.spef \
	  FLOW_ECO_SPEF_FAST=$$(R105_DIR)/round-$(1)/from/parasitics/fast_1p32V_m40C.spef \
	  FLOW_ECO_DIR=$$(R105_DIR)/round-$(1) FLOW_ECO_ROUND=$(1) FLOW_ECO_SETTINGS=flow/eco/r105-round-$(1).tcl \
	  FLOW_ECO_SETUP_ARGS="$$(PNR_ECO_SETUP_ARGS)" FLOW_ECO_HOLD_ARGS="$$(PNR_ECO_HOLD_ARGS)" \
	  $$(call PNR_RUN,flow/eco_round.tcl,$$(R105_DIR)/round-$(1)/eco.log) > /dev/null 2>&1 || \
	  { grep -E "^eco:|Error" $$(R105_DIR)/round-$(1)/eco.log | tail -20; exit 1; }
	@grep -E "^eco:" $$(R105_DIR)/round-$(1)/eco.log
	@touch $$@

$$(STAMP)/r105_equiv_$(1).$$(word $(1),$$(R105_EQ_KEYS)): $$(STAMP)/r105_round_$(1).$$(R105_KEY_$(1)) $$(STAMP)/synth.$$(SYNTH_KEY)
	@rm -rf $$(STAMP)/r105_equiv_$(1).* $$(R105_DIR)/round-$(1)/eq
	$$(call eco_equiv,$$(R105_DIR)/round-$(1))
	@touch $$@
endef

# Equivalence of a routed netlist in folder $(1) with the frozen netlist's RTL
define eco_equiv
@mkdir -p $(1)/eq/in
@echo "equivalence: $(1) netlist without scan outputs, log $(1)/eq/check.log"
@$(FLOW_ENV) FLOW_EQ_DB=$(1)/6_final.odb FLOW_EQ_DIR=$(1)/eq \
  $(call PNR_RUN,flow/eq_netlist.tcl,$(1)/eq/netlist.log) > /dev/null 2>&1 || { tail -20 $(1)/eq/netlist.log; exit 1; }
@$(call EQ_REF_RUN,$(1)/eq/in/ref.v) > $(1)/eq/ref.log 2>&1 || { tail -20 $(1)/eq/ref.log; exit 1; }
@cp -r $(BUILD)/synth/stages $(1)/eq/in/stages
@sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|' \
  -e "s|@LIBS@|$(subst $(space),$(comma) ,$(strip $(foreach lib,$(LIB_FILES),'$(lib)')))|" \
  $(EQ_JOB) > $(1)/eq/job.yaml
@cd "$$(realpath $(1)/eq)" && $(call EQ_RUN,job.yaml) > check.log 2>&1; status=$$?; tail -5 check.log; \
  test $$status -eq 0 || { echo "equivalence: exit $$status, not proved"; exit 1; }
endef

$(foreach n,$(R105_ROUNDS),$(eval $(call r105_round,$(n),$(shell echo $$(($(n) - 1))))))

# The revision's layout is the last round's, with its GDS, and the ECO's
# start as a database that the frozen comparison reads.
$(STAMP)/r105.$(R105_KEY): $(STAMP)/r105_round_$(R105_LAST).$(R105_KEY_$(R105_LAST))
	@rm -rf $(STAMP)/r105.*
	@for file in 6_final.odb 6_final.def 6_final.v 6_final.spef sram_advance.tsv; do \
	  cp $(R105_DIR)/round-$(R105_LAST)/$$file $(R105_DIR)/$$file || exit 1; done
	@echo "eco: 105 MHz revision from round $(R105_LAST)"
	@awk -F'\t' 'FNR > 1 {print "eco: round " $$1 ": setup WNS " $$2 " ns, TNS " $$3 " ns, hold WNS " $$4 " ns, " \
	  $$5 " added, " $$6 " removed, " $$7 " resized, " $$8 " moved, " $$9 " nets rerouted, " $$10 "% changed"}' \
	  $(foreach n,$(R105_ROUNDS),$(R105_DIR)/round-$(n)/round.tsv)
	@$(FLOW_ENV) FLOW_ECO_DIR=$(R105_DIR) $(call START_DB_RUN,flow/eco_start.tcl,$(R105_DIR)/start.log) > /dev/null 2>&1 || { tail -20 $(R105_DIR)/start.log; exit 1; }
	@grep -E "^eco:" $(R105_DIR)/start.log
	@$(call GDS_RUN,$(R105_DIR)/6_final.def,$(R105_DIR)/6_final.gds) > $(R105_DIR)/gds.log 2>&1 || { tail -20 $(R105_DIR)/gds.log; exit 1; }
	@grep -E "^gds:" $(R105_DIR)/gds.log
	@touch $@

# A round must stop before detailed routing when its timing there is under
# its accept_wns: round 1 again, into a scratch folder, with an accept_wns
# of 5 ns, which no layout here reaches.
R105_SELFTEST_DIR := build/selftest/eco-r105

.PHONY: eco-r105-round-selftest

eco-r105-round-selftest: $(STAMP)/r105_round_1.$(R105_KEY_1)
	@rm -rf $(R105_SELFTEST_DIR)
	@mkdir -p $(R105_SELFTEST_DIR)/round-1
	@sed 's/^set eco_accept_wns .*/set eco_accept_wns 5.0/' flow/eco/r105-round-1.tcl > $(R105_SELFTEST_DIR)/round-1.tcl
	@! cmp -s flow/eco/r105-round-1.tcl $(R105_SELFTEST_DIR)/round-1.tcl || { echo "selftest: accept_wns was not raised"; exit 1; }
	@$(FLOW_ENV) FLOW_ECO_FROM=$(BUILD) FLOW_ECO_START=$(R105_SELFTEST_DIR)/start_cells.tsv \
	  FLOW_ECO_SPEF_SLOW=$(R105_DIR)/round-1/from/parasitics/slow_1p08V_125C.spef \
	  FLOW_ECO_SPEF_FAST=$(R105_DIR)/round-1/from/parasitics/fast_1p32V_m40C.spef \
	  FLOW_ECO_DIR=$(R105_SELFTEST_DIR)/round-1 FLOW_ECO_ROUND=1 FLOW_ECO_SETTINGS=$(R105_SELFTEST_DIR)/round-1.tcl \
	  FLOW_ECO_SETUP_ARGS="$(PNR_ECO_SETUP_ARGS)" FLOW_ECO_HOLD_ARGS="$(PNR_ECO_HOLD_ARGS)" \
	  $(call PNR_RUN,flow/eco_round.tcl,$(R105_SELFTEST_DIR)/round-1/eco.log) > /dev/null 2>&1; status=$$?; \
	  grep -E "does not converge" $(R105_SELFTEST_DIR)/round-1/eco.log; \
	  if [ $$status -eq 0 ] || ! grep -q "does not converge" $(R105_SELFTEST_DIR)/round-1/eco.log || \
	    test -f $(R105_SELFTEST_DIR)/round-1/6_final.odb; then \
	    echo "selftest: the round went on to route with an accept_wns of 5 ns"; exit 1; fi
	@echo "selftest: the round stopped before detailed routing on an accept_wns of 5 ns, as it must"

# Setup paths of the base's routed database at the 105 MHz period, on the
# flow's extraction and on sign-off's, for the derivation in the plan's
# section "105 MHz revision"
eco-r105-paths: $(STAMP)/gds.$(GDS_KEY)
	@test -f $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef || { echo "paths: no sign-off run of the base at $(SIGNOFF_OUT)"; exit 1; }
	@rm -rf $(R105_DIR)/paths
	@for source in flow signoff; do \
	  if [ $$source = flow ]; then spef=$(BUILD)/6_final.spef; else spef=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef; fi; \
	  mkdir -p $(R105_DIR)/paths/$$source; \
	  $(FLOW_ENV) FLOW_PATHS_DB=$(BUILD)/6_final.odb FLOW_PATHS_SPEF=$$spef \
	    FLOW_PATHS_PERIOD=$(R105_PERIOD) FLOW_PATHS_SLACK=0.3 FLOW_PATHS_OUT=$(R105_DIR)/paths/$$source \
	    $(call PNR_RUN,flow/eco_paths.tcl,$(R105_DIR)/paths/$$source/paths.log) > /dev/null 2>&1 || \
	    { tail -20 $(R105_DIR)/paths/$$source/paths.log; exit 1; }; \
	  echo "paths: $$source extraction"; grep -E "^paths:" $(R105_DIR)/paths/$$source/paths.log; \
	  cat $(R105_DIR)/paths/$$source/summary.txt; \
	done

# Hand-off views of every revision: GDS, abstract LEF, a Liberty view for
# each corner (each written in a run of its own), netlist, SPEF and SDC
HANDOFF_DIR := build/handoff

define handoff_views
	@mkdir -p $(HANDOFF_DIR)/$(1)
	@echo "handoff: $(1) revision, logs in $(HANDOFF_DIR)/$(1)"
	@for corner in slow fast; do \
	  $(FLOW_ENV) FLOW_HANDOFF_DIR=$(HANDOFF_DIR)/$(1) FLOW_HANDOFF_DB=$(2) FLOW_HANDOFF_SPEF=$(3) \
	    FLOW_HANDOFF_PERIOD=$(4) FLOW_HANDOFF_CORNER=$$corner \
	    $(call PNR_RUN,flow/handoff.tcl,$(HANDOFF_DIR)/$(1)/$$corner.log) > /dev/null 2>&1 || \
	    { tail -20 $(HANDOFF_DIR)/$(1)/$$corner.log; exit 1; }; \
	  grep -E "^handoff:" $(HANDOFF_DIR)/$(1)/$$corner.log; \
	done
	@cp $(5) $(HANDOFF_DIR)/$(1)/azores_mv.gds
endef

# Pin order of each revision for the neighbours, from its routed DEF, and
# the check that both revisions keep it and release 1.0's order. The
# reference folder holds release 1.0's pin order files and its die, macros
# and pins as a DEF, written by scripts/pin_order.py and
# scripts/floorplan_reference.py from that release's routed layout.
REFERENCE_DIR := reference/release-1.0
PIN_ORDER := python3 scripts/pin_order.py
PIN_ORDER_INPUTS := --settings flow/settings.tcl --lef $(LEF_FILES)

.PHONY: handoff handoff-pins-selftest

handoff: $(STAMP)/gds.$(GDS_KEY) $(STAMP)/eco.$(ECO_KEY) $(STAMP)/r105.$(R105_KEY)
	@rm -rf $(HANDOFF_DIR)
	$(call handoff_views,base,$(BUILD)/6_final.odb,$(BUILD)/6_final.spef,11.561,$(BUILD)/6_final.gds)
	$(call handoff_views,r90,$(ECO_DIR)/6_final.odb,$(ECO_DIR)/6_final.spef,11.111,$(ECO_DIR)/6_final.gds)
	$(call handoff_views,r105,$(R105_DIR)/6_final.odb,$(R105_DIR)/6_final.spef,$(R105_PERIOD),$(R105_DIR)/6_final.gds)
	@$(PIN_ORDER) write $(PIN_ORDER_INPUTS) --def $(BUILD)/6_final.def --out $(HANDOFF_DIR)/base
	@$(PIN_ORDER) write $(PIN_ORDER_INPUTS) --def $(ECO_DIR)/6_final.def --out $(HANDOFF_DIR)/r90
	@$(PIN_ORDER) write $(PIN_ORDER_INPUTS) --def $(R105_DIR)/6_final.def --out $(HANDOFF_DIR)/r105
	@$(PIN_ORDER) check $(PIN_ORDER_INPUTS) --revision base $(BUILD)/6_final.def $(HANDOFF_DIR)/base \
	  --revision r90 $(ECO_DIR)/6_final.def $(HANDOFF_DIR)/r90 \
	  --revision r105 $(R105_DIR)/6_final.def $(HANDOFF_DIR)/r105 --reference release-1.0 $(REFERENCE_DIR)
	@ls $(HANDOFF_DIR)/base $(HANDOFF_DIR)/r90 $(HANDOFF_DIR)/r105

# Write the pin order of a broken copy of the raised revision's DEF ($(1))
# and require exit 1 with every fault in $(2) named.
PINS_SELFTEST_DIR := build/selftest/pins

define pins_selftest
@! cmp -s $(ECO_DIR)/6_final.def $(PINS_SELFTEST_DIR)/$(1).def || { echo "selftest: $(1).def is not broken"; exit 1; }
@$(PIN_ORDER) write $(PIN_ORDER_INPUTS) --def $(PINS_SELFTEST_DIR)/$(1).def --out $(PINS_SELFTEST_DIR)/$(1) \
  > $(PINS_SELFTEST_DIR)/$(1).log 2>&1 || { tail -5 $(PINS_SELFTEST_DIR)/$(1).log; exit 1; }
@$(PIN_ORDER) check $(PIN_ORDER_INPUTS) --revision base $(BUILD)/6_final.def $(PINS_SELFTEST_DIR)/base \
  --revision r90 $(PINS_SELFTEST_DIR)/$(1).def $(PINS_SELFTEST_DIR)/$(1) >> $(PINS_SELFTEST_DIR)/$(1).log 2>&1; \
  status=$$?; grep -E "^  |FAIL|PASS" $(PINS_SELFTEST_DIR)/$(1).log; \
  for fault in $(2); do \
    grep -qF "$$fault" $(PINS_SELFTEST_DIR)/$(1).log || { echo "selftest: no fault '$$fault'"; exit 1; }; \
  done; \
  if [ $$status -ne 1 ]; then echo "selftest: the pin order check gave exit $$status on $(1).def"; exit 1; fi
endef

# sed address of one pin's statement in the PINS section
PINS_IN_DEF = /^PINS /,/^END PINS/{/^    - $(1) /,/(PLACED|FIXED) /
PINS_PLACE := (PLACED|FIXED) \( -?[0-9]+ -?[0-9]+ \)

handoff-pins-selftest:
	@test -f $(BUILD)/6_final.def -a -f $(ECO_DIR)/6_final.def || { echo "selftest: a routed DEF is missing"; exit 1; }
	@rm -rf $(PINS_SELFTEST_DIR)
	@mkdir -p $(PINS_SELFTEST_DIR)
	@$(PIN_ORDER) write $(PIN_ORDER_INPUTS) --def $(BUILD)/6_final.def --out $(PINS_SELFTEST_DIR)/base
	@sed -E '$(call PINS_IN_DEF,in_data\[5\])s/$(PINS_PLACE)/PLACED ( 100 920000 )/}' \
	  $(ECO_DIR)/6_final.def > $(PINS_SELFTEST_DIR)/west.def
	$(call pins_selftest,west,'in_data[5] at (0.100, 920.000) is on the west edge')
	@third=$$(sed -nE '$(call PINS_IN_DEF,in_data\[3\])s/.*(PLACED|FIXED) \( (-?[0-9]+ -?[0-9]+) \).*/\2/p}' $(ECO_DIR)/6_final.def); \
	  seventh=$$(sed -nE '$(call PINS_IN_DEF,in_data\[7\])s/.*(PLACED|FIXED) \( (-?[0-9]+ -?[0-9]+) \).*/\2/p}' $(ECO_DIR)/6_final.def); \
	  test -n "$$third" -a -n "$$seventh" || { echo "selftest: in_data[3] or in_data[7] not found"; exit 1; }; \
	  sed -E "$(call PINS_IN_DEF,in_data\[3\])s/$(PINS_PLACE)/PLACED ( $$seventh )/}; \
	    $(call PINS_IN_DEF,in_data\[7\])s/$(PINS_PLACE)/PLACED ( $$third )/}" \
	  $(ECO_DIR)/6_final.def > $(PINS_SELFTEST_DIR)/swap.def
	$(call pins_selftest,swap,'in_data[3] differs' 'in_data[7] differs')
	@echo "selftest: the pin order check failed on a pin moved onto the west edge and on two exchanged pins, as it must"
	@x=$$(sed -nE '$(call PINS_IN_DEF,out_data\[9\])s/.*(PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \).*/\2/p}' $(BUILD)/6_final.def); \
	  test -n "$$x" || { echo "selftest: out_data[9] not found"; exit 1; }; \
	  sed -E "$(call PINS_IN_DEF,out_data\[9\])s/(PLACED|FIXED) \( $$x /\1 ( $$((x + 480)) /}" \
	  $(BUILD)/6_final.def > $(PINS_SELFTEST_DIR)/moved.def
	@! cmp -s $(BUILD)/6_final.def $(PINS_SELFTEST_DIR)/moved.def || { echo "selftest: moved.def is not broken"; exit 1; }
	@$(PIN_ORDER) write $(PIN_ORDER_INPUTS) --def $(PINS_SELFTEST_DIR)/moved.def --out $(PINS_SELFTEST_DIR)/moved \
	  > $(PINS_SELFTEST_DIR)/moved.log 2>&1 || { tail -5 $(PINS_SELFTEST_DIR)/moved.log; exit 1; }
	@$(PIN_ORDER) check $(PIN_ORDER_INPUTS) --revision base $(PINS_SELFTEST_DIR)/moved.def $(PINS_SELFTEST_DIR)/moved \
	  --reference release-1.0 $(REFERENCE_DIR) >> $(PINS_SELFTEST_DIR)/moved.log 2>&1; \
	  status=$$?; grep -E "^  |FAIL|PASS" $(PINS_SELFTEST_DIR)/moved.log; \
	  if [ $$status -ne 1 ] || ! grep -qF "out_data[9] differs from release-1.0 to base" $(PINS_SELFTEST_DIR)/moved.log; then \
	    echo "selftest: the pin order check passed a pin moved away from release 1.0's place"; exit 1; fi
	@$(CHECK_FLOORPLAN) --def $(PINS_SELFTEST_DIR)/moved.def --same-as $(REFERENCE_DIR)/floorplan.def \
	  > $(PINS_SELFTEST_DIR)/moved_floorplan.log 2>&1; status=$$?; grep -E "FAIL|out_data\[9\]" $(PINS_SELFTEST_DIR)/moved_floorplan.log; \
	  if [ $$status -eq 0 ] || ! grep -q "pin out_data\[9\] is" $(PINS_SELFTEST_DIR)/moved_floorplan.log; then \
	    echo "selftest: the floorplan check passed a pin moved away from release 1.0's place"; exit 1; fi
	@echo "selftest: both comparisons with release 1.0 failed on out_data[9] moved by 0.48 um, as they must"

# The README's picture of the placed design: drawn at 2400 pixels, where the
# cells still show, then halved (needs ImageMagick)
doc-picture: place
	@mkdir -p doc/images
	@convert $(BUILD)/reports/3_place.png -resize 50% -strip doc/images/placed.png
	@echo "picture: doc/images/placed.png"

# The routed picture for the documents, halved the same way
doc-picture-routed: route
	@mkdir -p doc/images
	@convert $(BUILD)/reports/6_final.png -resize 50% -strip doc/images/routed.png
	@echo "picture: doc/images/routed.png"

# Stop early when a command that the build needs is missing
check-tools:
	@for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "check-tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "check-tools: $(words $(TOOL_COMMANDS)) commands found"

# Continuous integration: model, cases, function sign-off, flow, checks
ci: check-tools
	@scripts/ci.sh

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/stamps $(BUILD)/reports $(BUILD)/eq $(BUILD)/selftest $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/*.v $(BUILD)/*.log \
	  $(BUILD)/*.guide $(BUILD)/*.spef $(BUILD)/*.gds

# Scan shift and four-state reset simulations

SCANSIM_DIR := build/scansim
SCANSIM_NETLIST ?= $(BUILD)/3_place.v
SCANSIM_OUT ?= $(SCANSIM_DIR)
SCANSIM_MODELS := $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_REF)/sg13g2_sram/verilog/$(TILE_MASTER).v \
  $(PDK_REF)/sg13g2_sram/verilog/$(ACC_MASTER).v \
  $(PDK_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(PDK_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SCANSIM_COMMAND := '$(call SIM_RUN,@FILES@,@TOP@,@SEED@,@ARGS@)'
SCAN_SHIFT = python3 scripts/scan_shift.py --sim $(SCANSIM_COMMAND) --models $(SCANSIM_MODELS) \
  --report $(BUILD)/reports/scan_chains.txt --order $(BUILD)/reports/scan_order.txt --netlist $(SCANSIM_NETLIST)
RESET_XCHECK = python3 scripts/reset_xcheck.py --sim $(SCANSIM_COMMAND) --models $(SCANSIM_MODELS) --design design.json

.PHONY: scan-sim scan-sim-selftest xcheck xcheck-selftest

scan-sim:
	@$(SCAN_SHIFT) --out $(SCANSIM_OUT)/shift

# Run the scan check on a broken copy of the netlist ($(2)) and require
# exit 1 with exactly the chains $(3) failing.
define scan_selftest
@mkdir -p $(SCANSIM_DIR)/selftest
@$(SCAN_SHIFT) $(2) --out $(SCANSIM_DIR)/selftest/$(1) > $(SCANSIM_DIR)/selftest/$(1).log 2>&1; \
  status=$$?; grep -E "cut at|exchanged|FAIL|passed" $(SCANSIM_DIR)/selftest/$(1).log; \
  failing=$$(sed -n 's/^scan: chain \([0-9]*\) length [0-9]* FAIL.*/\1/p' $(SCANSIM_DIR)/selftest/$(1).log | xargs); \
  if [ $$status -ne 1 ] || [ "$$failing" != "$(3)" ]; then \
    echo "selftest: chains $(3) had to fail with exit 1, got exit $$status and chains '$$failing'"; exit 1; fi
endef

# Chains 2 and 5 have the same length, so only their patterns tell them apart.
scan-sim-selftest:
	$(call scan_selftest,cut,--cut 3,3)
	$(call scan_selftest,swap,--swap 2 5,2 5)
	@echo "selftest: the scan check failed on the cut chain and on the exchanged chains, as it must"

xcheck:
	@$(RESET_XCHECK) --netlist $(SCANSIM_NETLIST) --out $(SCANSIM_OUT)/xcheck

xcheck-selftest:
	@mkdir -p $(SCANSIM_DIR)/selftest
	@$(RESET_XCHECK) --drop-reset rtl/compositor.sv:out_valid --out $(SCANSIM_DIR)/selftest/xcheck \
	  > $(SCANSIM_DIR)/selftest/xcheck.log 2>&1; status=$$?; \
	  grep -E "deleted|FAIL|passed" $(SCANSIM_DIR)/selftest/xcheck.log; \
	  if [ $$status -ne 1 ] || ! grep -q "rtl: out_valid FAIL" $(SCANSIM_DIR)/selftest/xcheck.log; then \
	    echo "selftest: the reset check did not fail on out_valid"; exit 1; fi
	@echo "selftest: the reset check failed on out_valid without its reset, as it must"

# Sign-off
#
# make signoff rebuilds both revisions from a clean checkout to GDS, the ECO
# and the hand-off views included, runs the sign-off command on each, and
# then the project's own checks that the command doesn't make: scan shift and
# the four-state reset check on the routed netlist, the floorplan targets on
# both routed layouts, the raised revision's macros and pins against the base
# layout, the SRAM clock advance of the routed tree and the cell census. The
# pin order check runs with the hand-off views. The two sign-off runs are
# independent, so make -j2 signoff runs them side by side.

SIGNOFF_OUT := build/signoff/azores_mv
SIGNOFF_R90_OUT := build/signoff/azores_mv_r90
SIGNOFF_R105_OUT := build/signoff/azores_mv_r105

# make signoff SIGNOFF_OPTIONS=--release applies the release bars at every
# level in the same run.
SIGNOFF_OPTIONS ?=

.PHONY: signoff signoff-base signoff-r90 signoff-r105 signoff-own check-sram-advance check-sram-advance-selftest

signoff: signoff-base signoff-r90 signoff-r105 handoff
	@$(MAKE) --no-print-directory signoff-own
	@$(MAKE) --no-print-directory handoff-pins-selftest
	@$(MAKE) --no-print-directory eco-r105-round-selftest
	@$(MAKE) --no-print-directory lu-deck-selftest
	@$(MAKE) --no-print-directory cell-census
	@$(MAKE) --no-print-directory cell-census CENSUS_DB=$(R105_DIR)/6_final.odb CENSUS_REPORT=$(R105_DIR)/reports/cell_census.txt
	@$(MAKE) --no-print-directory worst-paths
	@grep -Eq "^SIGNOFF (PASS|OPEN)" $(SIGNOFF_OUT).log || { echo "signoff: the base verdict is neither PASS nor OPEN"; exit 1; }
	@grep -Eq "^SIGNOFF (PASS|OPEN)" $(SIGNOFF_R90_OUT).log || { echo "signoff: the raised verdict is neither PASS nor OPEN"; exit 1; }
	@grep -Eq "^SIGNOFF (PASS|OPEN)" $(SIGNOFF_R105_OUT).log || { echo "signoff: the 105 MHz verdict is neither PASS nor OPEN"; exit 1; }

# A whole sign-off run: configuration, output folder, name in messages
define signoff_level
	@mkdir -p $(dir $(2))
	@echo "signoff: whole run of the $(3) revision, log $(2).log"
	@signoff run $(1) $(SIGNOFF_OPTIONS) --out $(2) > $(2).log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|OPEN|ERROR|N/A) |^SIGNOFF" $(2).log; \
	  echo "signoff: exit $$status"
endef

signoff-base: gds
	$(call signoff_level,signoff/azores_mv.toml,$(SIGNOFF_OUT),base)

signoff-r90: eco eco-equiv
	$(call signoff_level,signoff/azores_mv_r90.toml,$(SIGNOFF_R90_OUT),raised)

signoff-r105: eco-r105 eco-r105-equiv
	$(call signoff_level,signoff/azores_mv_r105.toml,$(SIGNOFF_R105_OUT),105 MHz)

# Sign-off run of one 105 MHz round's layout (make signoff-r105-round
# ROUND=N), with the checks that a round needs and an output of its own
R105_ROUND_CHECKS ?= timing,equiv,rtl,frozen,placement,macros,bench,power,ir,goals

.PHONY: signoff-r105-round

signoff-r105-round:
	@test -n "$(ROUND)" -a -f $(R105_DIR)/round-$(ROUND)/6_final.def || { echo "signoff: no layout of round '$(ROUND)'"; exit 1; }
	@mkdir -p build/signoff
	@echo "signoff: round $(ROUND) of the 105 MHz revision ($(R105_ROUND_CHECKS)), log build/signoff/r105-round-$(ROUND).log"
	@signoff run signoff/azores_mv_r105.toml -D eco_dir=$(R105_DIR)/round-$(ROUND) --only $(R105_ROUND_CHECKS) \
	  --out build/signoff/r105-round-$(ROUND) > build/signoff/r105-round-$(ROUND).log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|OPEN|ERROR|N/A) |^SIGNOFF" build/signoff/r105-round-$(ROUND).log; \
	  echo "signoff: exit $$status"

signoff-own: gds eco eco-r105
	@$(MAKE) --no-print-directory scan-sim SCANSIM_NETLIST=$(BUILD)/6_final.v
	@$(MAKE) --no-print-directory xcheck SCANSIM_NETLIST=$(BUILD)/6_final.v
	@$(MAKE) --no-print-directory scan-sim SCANSIM_NETLIST=$(R105_DIR)/6_final.v SCANSIM_OUT=$(SCANSIM_DIR)/r105
	@$(MAKE) --no-print-directory xcheck SCANSIM_NETLIST=$(R105_DIR)/6_final.v SCANSIM_OUT=$(SCANSIM_DIR)/r105
	@$(CHECK_FLOORPLAN) --def $(BUILD)/6_final.def --same-as $(REFERENCE_DIR)/floorplan.def
	@$(CHECK_FLOORPLAN) --def $(ECO_DIR)/6_final.def --same-as $(BUILD)/6_final.def
	@$(CHECK_FLOORPLAN) --def $(ECO_DIR)/6_final.def --same-as $(REFERENCE_DIR)/floorplan.def
	@$(CHECK_FLOORPLAN) --def $(R105_DIR)/6_final.def --same-as $(BUILD)/6_final.def
	@$(CHECK_FLOORPLAN) --def $(R105_DIR)/6_final.def --same-as $(REFERENCE_DIR)/floorplan.def
	@$(MAKE) --no-print-directory check-sram-advance
	@$(MAKE) --no-print-directory check-sram-advance SRAM_ADVANCE_REPORT=$(R105_DIR)/sram_advance.tsv

SRAM_ADVANCE_REPORT ?= $(BUILD)/reports/6_final_sram_advance.tsv

check-sram-advance:
	@python3 scripts/check_sram_advance.py $(SRAM_ADVANCE_REPORT)

# The check must fail when one SRAM's fast-corner advance drops below 0.4 ns.
check-sram-advance-selftest:
	@mkdir -p $(BUILD)/selftest
	@awk -F'\t' 'BEGIN {OFS = "\t"} NR == 2 {$$3 = "0.350"} {print}' \
	  $(BUILD)/reports/6_final_sram_advance.tsv > $(BUILD)/selftest/sram_advance.tsv
	@python3 scripts/check_sram_advance.py $(BUILD)/selftest/sram_advance.tsv > $(BUILD)/selftest/sram_advance.log 2>&1; \
	  status=$$?; grep -E "FAIL" $(BUILD)/selftest/sram_advance.log; \
	  if [ $$status -ne 1 ]; then echo "selftest: the advance check passed a late SRAM clock"; exit 1; fi
	@echo "selftest: the SRAM advance check failed on a late SRAM clock, as it must"

# The own DRC deck for the latch-up rules LU.c and LU.c1 on its test layouts
# (tests/lu_deck): two markers of each rule on the bad layout and none on the
# good one, in tiles and flat. The sign-off runs run the deck on each GDS.
.PHONY: lu-deck-selftest

lu-deck-selftest:
	@python3 scripts/lu_deck_selftest.py --out build/selftest/lu_deck

# Cell census of the routed layout: instances by kind, and the registers of
# each unit by clock gate and load enable. It fails when an instance fits no
# kind or the kinds miss an instance.
CENSUS_DB ?= $(BUILD)/6_final.odb
CENSUS_REPORT ?= $(BUILD)/reports/cell_census.txt

.PHONY: cell-census

cell-census:
	@test -f $(CENSUS_DB) || { echo "cell-census: no database at $(CENSUS_DB)"; exit 1; }
	@mkdir -p $(dir $(CENSUS_REPORT))
	@rm -f $(CENSUS_REPORT)
	@echo "cell-census: $(CENSUS_DB), log $(CENSUS_REPORT:.txt=.log)"
	@$(FLOW_ENV) FLOW_CENSUS_DB=$(CENSUS_DB) FLOW_CENSUS_REPORT=$(CENSUS_REPORT) \
	  $(call PNR_RUN,flow/cell_census.tcl,$(CENSUS_REPORT:.txt=.log)) > /dev/null 2>&1; status=$$?; \
	  grep -E "^census:" $(CENSUS_REPORT:.txt=.log); \
	  test -f $(CENSUS_REPORT) && sed -n -e '/^Instances by kind/,/^(cells/p' -e '/^Registers by unit/,/^registers whose/p' $(CENSUS_REPORT); \
	  test $$status -eq 0

# Design repair buffers of the placed and globally routed layouts by the
# class of net that they carry and the limits that each class repairs, with
# the tie cells and the repeaters on constants. It fails when a database is
# missing or the classes miss a buffer.
REPAIR_CENSUS_DBS ?= $(BUILD)/3_place.odb $(BUILD)/5_groute.odb

.PHONY: repair-census

repair-census:
	@mkdir -p $(BUILD)/reports
	@for db in $(REPAIR_CENSUS_DBS); do \
	  report=$(BUILD)/reports/repair_census_$$(basename $$db .odb).txt; log=$${report%.txt}.log; \
	  test -f $$db || { echo "repair-census: no database at $$db"; exit 1; }; \
	  rm -f $$report; echo "repair-census: $$db, log $$log"; \
	  $(FLOW_ENV) FLOW_CENSUS_DB=$$db FLOW_CENSUS_REPORT=$$report \
	    $(call PNR_RUN,flow/repair_census.tcl,$$log) > /dev/null 2>&1; status=$$?; \
	  grep -E "^repairs:" $$log; \
	  test -f $$report && sed -n '/^Buffers by class/,/^total/p' $$report; \
	  test $$status -eq 0 && grep -q "^repairs: pass" $$log || exit 1; \
	done

# Worst path of each group in both revisions' sign-off runs, and the full
# report of each on the sign-off parasitics, one corner loaded at a time
PATHS_DIR := build/paths

define path_reports
	@awk -F'\t' -v run=$(1) -v check=$(2) 'NR > 1 && $$2 == run && $$3 ~ check {print $$1 "\t" $$5 "\t" $$6}' \
	  $(PATHS_DIR)/worst_paths.tsv > $(PATHS_DIR)/$(1)_$(2).list
	@$(FLOW_ENV) FLOW_PATHS_DB=$(3) FLOW_PATHS_SPEF=$(4)/parasitics/$(5).spef FLOW_PATHS_PERIOD=$(6) \
	  FLOW_PATHS_CORNER=$(2) FLOW_PATHS_LIST=$(PATHS_DIR)/$(1)_$(2).list FLOW_PATHS_OUT=$(PATHS_DIR)/$(1)_$(2).txt \
	  $(call PNR_RUN,flow/path_report.tcl,$(PATHS_DIR)/$(1)_$(2).log) > /dev/null 2>&1 || { tail -20 $(PATHS_DIR)/$(1)_$(2).log; exit 1; }
	@echo "paths: $(PATHS_DIR)/$(1)_$(2).txt, $$(grep -c '^== ' $(PATHS_DIR)/$(1)_$(2).txt) groups"
endef

.PHONY: worst-paths

worst-paths:
	@mkdir -p $(PATHS_DIR)
	@python3 scripts/worst_paths.py base=$(SIGNOFF_OUT) r90=$(SIGNOFF_R90_OUT) r105=$(SIGNOFF_R105_OUT) > $(PATHS_DIR)/worst_paths.tsv
	$(call path_reports,base,slow,$(BUILD)/6_final.odb,$(SIGNOFF_OUT),slow_1p08V_125C,11.561)
	$(call path_reports,base,fast,$(BUILD)/6_final.odb,$(SIGNOFF_OUT),fast_1p32V_m40C,11.561)
	$(call path_reports,r90,slow,$(ECO_DIR)/6_final.odb,$(SIGNOFF_R90_OUT),slow_1p08V_125C,11.111)
	$(call path_reports,r90,fast,$(ECO_DIR)/6_final.odb,$(SIGNOFF_R90_OUT),fast_1p32V_m40C,11.111)
	$(call path_reports,r105,slow,$(R105_DIR)/6_final.odb,$(SIGNOFF_R105_OUT),slow_1p08V_125C,$(R105_PERIOD))
	$(call path_reports,r105,fast,$(R105_DIR)/6_final.odb,$(SIGNOFF_R105_OUT),fast_1p32V_m40C,$(R105_PERIOD))

# Every bench run with the accumulator's bypass assertion bound in. The
# sign-off command refuses a bench that reaches inside the design, so the
# bound check runs here, in the simulator, on the same RTL and cases.
BYPASS_DIR := build/bypass
BENCH_TESTS := $(shell python3 -c 'import json; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open("design.json"))["bench"]["plusargs"]))')
BYPASS_CELL_MODELS := $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
BYPASS_SRAM_MODELS := $(filter $(PDK_REF)/sg13g2_sram/%,$(SCANSIM_MODELS))

# Write the file list $(1) with the RTL files $(2), cell models as libraries
define bypass_list
	@mkdir -p $(dir $(1))
	@printf -- '-v %s\n' $(BYPASS_CELL_MODELS) > $(1)
	@printf '%s\n' $(2) $(BYPASS_SRAM_MODELS) tb/azores_mv_tb.sv tb/vaccum_bypass_check.sv >> $(1)
endef

.PHONY: bench-bypass bench-bypass-selftest

bench-bypass:
	$(call bypass_list,$(BYPASS_DIR)/bench.f,$(RTL_FILES))
	@failed=0; for test in $(BENCH_TESTS); do \
	  $(call SIM_RUN,$(BYPASS_DIR)/bench.f,azores_mv_tb,1,+test=$$test) > $(BYPASS_DIR)/$$test.log 2>&1; status=$$?; \
	  summary=$$(grep -h "vaccum bypass check" $(BYPASS_DIR)/$$test.log); \
	  if [ $$status -eq 0 ] && grep -q "BENCH PASS" $(BYPASS_DIR)/$$test.log && echo "$$summary" | grep -q ", 0 reads took the bypass"; then \
	    echo "bypass: $$test passed, $${summary#vaccum bypass check: }"; \
	  else echo "bypass: $$test FAILED (exit $$status), log $(BYPASS_DIR)/$$test.log"; failed=1; fi; \
	done; test $$failed -eq 0

# The check must fail when the luma bypass matches every position.
bench-bypass-selftest:
	@mkdir -p $(BYPASS_DIR)/selftest
	@sed 's/\(luma_bypass_2 <= bypass_select({luma_written_4, |luma_sram_3, |luma_sram_2}, \)match);/\13'"'"'b111);/' \
	  rtl/vaccum.sv > $(BYPASS_DIR)/selftest/vaccum.sv
	@! cmp -s rtl/vaccum.sv $(BYPASS_DIR)/selftest/vaccum.sv || { echo "selftest: vaccum.sv was not changed"; exit 1; }
	$(call bypass_list,$(BYPASS_DIR)/selftest/bench.f,$(patsubst rtl/vaccum.sv,$(BYPASS_DIR)/selftest/vaccum.sv,$(RTL_FILES)))
	@$(call SIM_RUN,$(BYPASS_DIR)/selftest/bench.f,azores_mv_tb,1,+test=workload) > $(BYPASS_DIR)/selftest/workload.log 2>&1; \
	  status=$$?; grep -m1 -E "took the bypass" $(BYPASS_DIR)/selftest/workload.log; \
	  if [ $$status -eq 0 ] || ! grep -q "luma_bypass_unused" $(BYPASS_DIR)/selftest/workload.log; then \
	    echo "selftest: the bypass assertion did not fire"; exit 1; fi
	@echo "selftest: the bypass assertion failed on a bypass that matches every position, as it must"

# Cycle-by-cycle comparison of the top's ports with those of a reference
# commit's RTL (release 1.0 unless TRACE_REF is given), over every bench run.
# A clock-gating or area change must leave every trace identical.
TRACE_DIR := build/trace
TRACE_REF ?= 66310df
TRACE_TESTS ?= $(BENCH_TESTS)

# Write the file list $(1) with the RTL files $(2) and the trace monitor
define trace_list
	@mkdir -p $(dir $(1))
	@printf -- '-v %s\n' $(BYPASS_CELL_MODELS) > $(1)
	@printf '%s\n' $(2) $(BYPASS_SRAM_MODELS) tb/azores_mv_tb.sv verif/port_trace.sv >> $(1)
endef

.PHONY: trace-compare trace-compare-selftest

$(TRACE_DIR)/reference/files.txt:
	@rm -rf $(TRACE_DIR)/reference
	@mkdir -p $(TRACE_DIR)/reference
	@for file in $$(git show $(TRACE_REF):design.json | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))'); do \
	  mkdir -p $(TRACE_DIR)/reference/$$(dirname $$file); \
	  git show $(TRACE_REF):$$file > $(TRACE_DIR)/reference/$$file || exit 1; \
	  echo $(TRACE_DIR)/reference/$$file >> $@.part; \
	done
	@mv $@.part $@

# Run every test $(3) on the RTL files $(2) into the folder $(1)
define trace_runs
	$(call trace_list,$(1)/bench.f,$(2))
	@for test in $(3); do \
	  $(call SIM_RUN,$(1)/bench.f,azores_mv_tb,1,+test=$$test +port_trace=$(1)/$$test.trace) > $(1)/$$test.log 2>&1; \
	  status=$$?; lines=$$(wc -l < $(1)/$$test.trace 2>/dev/null || echo 0); \
	  echo "trace: $(notdir $(1)) $$test exit $$status, $$lines lines"; \
	done
endef

trace-compare: $(TRACE_DIR)/reference/files.txt
	$(call trace_runs,$(TRACE_DIR)/reference,$$(cat $(TRACE_DIR)/reference/files.txt),$(TRACE_TESTS))
	$(call trace_runs,$(TRACE_DIR)/design,$(RTL_FILES),$(TRACE_TESTS))
	@failed=0; for test in $(TRACE_TESTS); do \
	  ref=$(TRACE_DIR)/reference/$$test.trace; new=$(TRACE_DIR)/design/$$test.trace; \
	  if [ ! -s $$ref ] || [ ! -s $$new ]; then echo "trace: $$test FAILED, a trace is missing or empty"; failed=1; \
	  elif cmp -s $$ref $$new; then echo "trace: $$test identical, $$(wc -l < $$new) lines"; \
	  else echo "trace: $$test FAILED, first difference:"; diff $$ref $$new | head -4; failed=1; fi; \
	done; test $$failed -eq 0

# The comparison must fail on a copy of the compositor whose output words
# have their lowest bit inverted.
trace-compare-selftest: $(TRACE_DIR)/reference/files.txt
	@mkdir -p $(TRACE_DIR)/selftest
	@sed 's/^\(  *blend_word.data <= {final_yr, final_cr, final_yl, final_cb}\);/\1 ^ 32'"'"'d1;/' \
	  rtl/compositor.sv > $(TRACE_DIR)/selftest/compositor.sv
	@! cmp -s rtl/compositor.sv $(TRACE_DIR)/selftest/compositor.sv || { echo "selftest: compositor.sv was not changed"; exit 1; }
	$(call trace_runs,$(TRACE_DIR)/selftest,$(patsubst rtl/compositor.sv,$(TRACE_DIR)/selftest/compositor.sv,$(RTL_FILES)),register_map)
	$(call trace_runs,$(TRACE_DIR)/reference,$$(cat $(TRACE_DIR)/reference/files.txt),register_map)
	@if cmp -s $(TRACE_DIR)/reference/register_map.trace $(TRACE_DIR)/selftest/register_map.trace || \
	  [ ! -s $(TRACE_DIR)/selftest/register_map.trace ]; then \
	  echo "selftest: the traces did not differ"; exit 1; fi
	@echo "selftest: the trace comparison found the inverted output bit, as it must"
include verif/link.mk

# Azores-MV tools

THREADS := 8

# synthesis
SYNTH_EXE := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll*
SYNTH_RUN = SYNTH_TOP=$(TOP) SYNTH_OUT_DIR=$(1) SYNTH_THREADS=$(THREADS) \
  SYNTH_LIBS="$(LIB_FILES)" SYNTH_LEFS="$(LEF_FILES)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SYNTH_FILES="$(SOURCE_FILES)" SYNTH_SDC="$(SDC_FILE)" SYNTH_SDC_DIR=/opt/signoff \
  $(SYNTH_EXE) $(SYNTH_SCRIPT)

# layout: OpenROAD scripts in laypnr
PNR_EXE := laypnr
PNR_RUN = $(PNR_EXE) -threads $(THREADS) -no_splash -exit -log $(2) $(1)

# The router's tree builder spends skew on timing unless bounded, and its
# repairs buffer against crosstalk, which no limit of the block asks for.
# Its estimates follow the platform's extraction rules once it has them.
PNR_CTS_ARGS := -max_skew 0.1
PNR_STEP_TCL = set_signoff_parts -noise_cures 0; \
  set_extraction_rules_file -flow $(PLATFORM)/rcx_patterns.rules

# Timing ECO rounds: the repair keeps the netlist's logic and registers and
# leaves the clock tree alone, and hold repair pads only ends that miss.
PNR_ECO_SETUP_ARGS := -skip_remap -copy_registers off
PNR_ECO_HOLD_ARGS := -hold_missed_only

# pictures: openroad, since the layout tool draws none
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit -log $(2) $(1)

# The congestion map needs openroad's window, drawn off screen.
MAP_RUN = QT_QPA_PLATFORM=offscreen openroad -gui -threads $(THREADS) -no_splash -log $(2) $(1)

# The sign-off command reads no database of the layout tool's newer schema,
# so openroad writes the ECO's start again from its DEF.
START_DB_RUN = openroad -threads $(THREADS) -no_splash -exit -log $(2) $(1)

# GDS merge: KLayout in batch mode with the flow's merge script
GDS_EXE := klayout
GDS_RUN = $(GDS_EXE) -zz -r flow/gds.py -rd def_file=$(1) -rd gds_file=$(2) \
  -rd lyt_file=$(PLATFORM)/sg13g2.lyt -rd lef_files="$(LEF_FILES)" -rd cell_gds="$(GDS_FILES)"

# equivalence: reference from the RTL, then the checker on the placed netlist
EQ_REF_RUN = $(SYNTH_EXE) ref --top $(TOP) $(addprefix --lib ,$(LIB_FILES)) --remove-port scan_out \
  --findings $(dir $(1))../findings.txt --threads $(THREADS) -o $(1) $(SOURCE_FILES)
EQ_EXE := eqcheck
EQ_JOB := tools/eqcheck/job.yaml
EQ_RUN = $(EQ_EXE) --config $(1)

# commands that the build needs on the machine
TOOL_COMMANDS := $(SYNTH_EXE) $(PNR_EXE) $(EQ_EXE) openroad verilator signoff

# simulation: four states, zero delay, the cell models without their specify
# blocks and the SRAM models' functional view
SIM_EXE := poppy
SIM_THREADS := 4
SIM_OPTIONS := --threads $(SIM_THREADS) --timescale 1ns/1ps -nospecify +define+FUNCTIONAL
SIM_RUN = $(SIM_EXE) sim $(SIM_OPTIONS) -f $(1) --top $(2) --seed $(3) $(4)
TOOL_COMMANDS += $(SIM_EXE)

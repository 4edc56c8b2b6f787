# Winterset-TXP build

DESIGN := txp
BUILD ?= build/$(DESIGN)
THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILDER_BYTES ?=
RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/*.sv))
SCAN_REPLACE ?= flow/scan_replace.tcl
SCAN_STITCH ?= flow/scan_stitch.tcl
ECO_EDITS ?=
MACROS := fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64
LIBERTY_FILES = $(foreach flavour,RVT LVT SLVT,$(foreach lib,AO_$(flavour)_SS_nldm_211120.lib.gz INVBUF_$(flavour)_SS_nldm_220122.lib.gz OA_$(flavour)_SS_nldm_211120.lib.gz SEQ_$(flavour)_SS_nldm_220123.lib SIMPLE_$(flavour)_SS_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(lib))) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
IGNORED_CELLS := TAPCELL_ASAP7_75t_R
BUDGET_WALL_S := 1200
GDS_MERGE = klayout -zz

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
# A speed grade: its core period in ps, its stage settings and the release whose outline and pins it takes.
# All three are empty for releases 1.0 and 1.1.
CORE_PERIOD_PS ?=
FLOW_GRADE ?=
OUTLINE_DEF ?=
SETTINGS = flow/settings.tcl $(if $(FLOW_GRADE),flow/grade_$(FLOW_GRADE).tcl)
# The floorplan and grid scripts, and what the floorplan reads beside the netlist: release 1.0's
# scripts unless a derivative names scripts of its own
FLOORPLAN_TCL ?= flow/floorplan.tcl
FLOORPLAN_INPUTS ?=
PDN_TCL ?= flow/pdn.tcl
export FLOW_HOME PLATFORM_DIR THREADS BUILDER_BYTES RTL_FILES SCAN_REPLACE SCAN_STITCH LIBERTY_FILES IGNORED_CELLS BUDGET_WALL_S
export CORE_PERIOD_PS FLOW_GRADE OUTLINE_DEF

include tools/tools.mk

.PHONY: synth floorplan pdn scan place_global stitch place cts hold route trim finish eco drop check ci-flow equiv early picture

# Synthesis
synth: $(BUILD)/synth/$(DESIGN).v

# The sources are copied first, so that the equivalence check reads exactly what synthesis read.
$(BUILD)/synth/$(DESIGN).v: $(RTL_FILES) constraints/func.sdc tools/synth.tcl
	rm -rf $(@D)/rtl
	mkdir -p $(@D)/rtl
	cp --parents $(RTL_FILES) $(@D)/rtl
	DESIGN_TOP=$(DESIGN) SYNTH_DIR=$(@D) LIB_DIR=$(PLATFORM_DIR)/lib/NLDM LEF_DIR=$(PLATFORM_DIR)/lef \
	  MACROS="$(MACROS)" SDC_FILE=constraints/func.sdc RTL_FILES="$(addprefix $(@D)/rtl/,$(RTL_FILES))" \
	  $(SYNTHESIZE) 2>&1 | tee $(@D)/synth.log | sed -n '/^synthesis:/p;/FLOW-040/p'

# Layout stages, each from the checkpoint of the one before
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
pdn: $(BUILD)/pdn/$(DESIGN).odb
scan: $(BUILD)/scan/$(DESIGN).odb
place_global: $(BUILD)/place_global/$(DESIGN).odb
stitch: $(BUILD)/stitch/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb
cts: $(BUILD)/cts/$(DESIGN).odb
hold: $(BUILD)/hold/$(DESIGN).odb
route: $(BUILD)/route/$(DESIGN).odb
trim: $(BUILD)/trim/$(DESIGN).odb
finish: $(BUILD)/finish/$(DESIGN).gds
eco: $(BUILD)/eco/$(DESIGN).odb

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/synth/$(DESIGN).v $(FLOORPLAN_TCL) $(FLOORPLAN_INPUTS) $(SETTINGS) constraints/func.sdc | $(OUTLINE_DEF)
	mkdir -p $(@D)
	NETLIST=$< OUT_DIR=$(@D) $(PNR) $(FLOORPLAN_TCL) 2>&1 | tee $(@D)/floorplan.log | sed -n '/^floorplan:/p;/^compact_floorplan:/p'

$(BUILD)/pdn/$(DESIGN).odb: $(BUILD)/floorplan/$(DESIGN).odb $(PDN_TCL) $(SETTINGS)
	mkdir -p $(@D)
	IN_DIR=$(<D) OUT_DIR=$(@D) $(PNR) $(PDN_TCL) 2>&1 | tee $(@D)/pdn.log | sed -n '/^pdn:/p;/^compact_pdn:/p'

$(BUILD)/scan/$(DESIGN).odb: $(BUILD)/pdn/$(DESIGN).odb flow/scan.tcl $(SCAN_REPLACE) $(SETTINGS)
	mkdir -p $(@D)
	IN_DIR=$(<D) OUT_DIR=$(@D) $(PNR) flow/scan.tcl 2>&1 | tee $(@D)/scan.log | sed -n '/^scan/p'

$(BUILD)/place_global/$(DESIGN).odb: $(BUILD)/scan/$(DESIGN).odb flow/place_global.tcl $(SETTINGS) constraints/func.sdc
	mkdir -p $(@D)
	IN_DIR=$(<D) OUT_DIR=$(@D) $(PNR) flow/place_global.tcl 2>&1 | tee $(@D)/place_global.log | sed -n '/^place_global:/p'

$(BUILD)/stitch/$(DESIGN).odb: $(BUILD)/place_global/$(DESIGN).odb flow/stitch.tcl $(SCAN_STITCH) $(SETTINGS)
	mkdir -p $(@D)
	IN_DIR=$(<D) OUT_DIR=$(@D) $(PNR) flow/stitch.tcl 2>&1 | tee $(@D)/stitch.log | sed -n '/^stitch/p;/^scan/p'

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/stitch/$(DESIGN).odb flow/place.tcl $(SETTINGS) constraints/func.sdc
	mkdir -p $(@D)
	IN_DIR=$(<D) OUT_DIR=$(@D) $(PNR) flow/place.tcl 2>&1 | tee $(@D)/place.log | sed -n '/^place:/p;/^wns/p;/^tns/p'

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/place/$(DESIGN).odb flow/cts.tcl $(SETTINGS) constraints/func.sdc
	mkdir -p $(@D)
	IN_DIR=$(<D) OUT_DIR=$(@D) $(PNR) flow/cts.tcl 2>&1 | tee $(@D)/cts.log | sed -n '/^cts:/p;/^wns/p;/^tns/p;/^worst/p'

$(BUILD)/hold/$(DESIGN).odb: $(BUILD)/cts/$(DESIGN).odb flow/hold.tcl flow/modes.tcl $(SETTINGS) constraints/func.sdc constraints/shift.sdc
	mkdir -p $(@D)
	IN_DIR=$(<D) OUT_DIR=$(@D) $(PNR) flow/hold.tcl 2>&1 | tee $(@D)/hold.log | sed -n '/^hold:/p;/VIOLATED/p'

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/hold/$(DESIGN).odb flow/route.tcl flow/modes.tcl $(SETTINGS) constraints/func.sdc constraints/shift.sdc
	mkdir -p $(@D)
	IN_DIR=$(<D) OUT_DIR=$(@D) $(PNR) flow/route.tcl 2>&1 | tee $(@D)/route.log | sed -n '/^route:/p;/^wns/p;/^tns/p;/^worst/p'

# Trim: each hold buffer's slack in one session a mode and corner, the scan enable tree's slew,
# then an ECO on the routed design
TRIM_SCENES := func_SS func_TT func_FF shift_SS shift_TT shift_FF

$(BUILD)/trim/slack.%.txt: $(BUILD)/route/$(DESIGN).odb flow/trim_measure.tcl $(SETTINGS) constraints/func.sdc constraints/shift.sdc
	mkdir -p $(@D)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) IN_DIR=$(<D) OUT_DIR=$(@D) \
	  $(PNR) flow/trim_measure.tcl 2>&1 | tee $(@D)/measure.$*.log | sed -n '/^trim_measure:/p'

$(BUILD)/trim/slew.txt: $(BUILD)/route/$(DESIGN).odb flow/trim_slew.tcl $(SETTINGS) constraints/func.sdc
	mkdir -p $(@D)
	IN_DIR=$(<D) OUT_DIR=$(@D) $(PNR) flow/trim_slew.tcl 2>&1 | tee $(@D)/slew.log | sed -n '/^trim_slew:/p'

$(BUILD)/trim/$(DESIGN).odb: $(BUILD)/route/$(DESIGN).odb $(foreach scene,$(TRIM_SCENES),$(BUILD)/trim/slack.$(scene).txt) $(BUILD)/trim/slew.txt flow/trim.tcl flow/modes.tcl $(SETTINGS)
	IN_DIR=$(<D) OUT_DIR=$(@D) $(PNR) flow/trim.tcl 2>&1 | tee $(@D)/trim.log | sed -n '/^trim:/p;/^wns/p;/^tns/p;/VIOLATED/p'

# Hold ECO on the trimmed database at the fast corner alone, for a layout whose FINAL names it
$(BUILD)/hold_eco/$(DESIGN).odb: $(BUILD)/trim/$(DESIGN).odb flow/hold_eco.tcl $(SETTINGS) constraints/func.sdc constraints/shift.sdc
	mkdir -p $(@D)
	IN_DIR=$(<D) OUT_DIR=$(@D) $(PNR) flow/hold_eco.tcl 2>&1 | tee $(@D)/hold_eco.log | sed -n '/^hold_eco:/p;/VIOLATED/p'

# The last stage of the layout, which the GDS, the views and the checks read
FINAL := $(BUILD)/trim

# Chain list of the stitch, which the scan description and the scan checks read
CHAINS := $(BUILD)/stitch/scan_chains.txt

$(BUILD)/finish/$(DESIGN).gds: $(FINAL)/$(DESIGN).odb flow/gds_merge.py
	mkdir -p $(@D)
	$(GDS_MERGE) -rd def_file=$(FINAL)/$(DESIGN).def -rd gds_file=$@ -r flow/gds_merge.py 2>&1 | tee $(@D)/finish.log | sed -n '/^gds_merge:/p'

# Hand-off views of the routed design: abstract, wires, constraints, a timing model a corner
.PHONY: views
views: $(BUILD)/views/$(DESIGN)_ss.lib $(BUILD)/views/$(DESIGN)_tt.lib $(BUILD)/views/$(DESIGN)_ff.lib $(BUILD)/views/$(DESIGN).gds \
  $(BUILD)/views/$(DESIGN).scan.rst

$(BUILD)/views/$(DESIGN).spef: $(FINAL)/$(DESIGN).odb flow/views.tcl $(SETTINGS) constraints/func.sdc constraints/shift.sdc
	mkdir -p $(@D)
	VIEW=abstract IN_DIR=$(<D) OUT_DIR=$(@D) $(PNR) flow/views.tcl 2>&1 | tee $(@D)/abstract.log | sed -n '/^views:/p'
	cp $(<D)/$(DESIGN).v $(@D)/$(DESIGN).v

$(BUILD)/views/$(DESIGN).lef: $(BUILD)/views/$(DESIGN).spef ;

$(BUILD)/views/$(DESIGN)_%.lib: $(BUILD)/views/$(DESIGN).spef
	sed '/^set_driving_cell/d' constraints/func.sdc > $(@D)/model_$*.sdc
	VIEW=$* MODEL_SDC=$(@D)/model_$*.sdc IN_DIR=$(FINAL) OUT_DIR=$(@D) $(PNR) flow/views.tcl 2>&1 | tee $(@D)/model_$*.log | sed -n '/^views:/p'

$(BUILD)/views/$(DESIGN).gds: $(BUILD)/finish/$(DESIGN).gds
	mkdir -p $(@D)
	cp $< $@

# Scan chains traced in the routed netlist, with the shift mode's clock and scan enable
$(BUILD)/views/$(DESIGN).scan.rst: $(FINAL)/$(DESIGN).odb $(BUILD)/views/$(DESIGN).spef scripts/describe_scan
	scripts/describe_scan --netlist $(FINAL)/$(DESIGN).v --chains $(CHAINS) \
	  --shift-sdc $(@D)/$(DESIGN).shift.sdc --func-sdc $(@D)/$(DESIGN).func.sdc --out $@ 2>&1 | tee $(@D)/scan.log | grep -v '^describe_scan: chain'

# Checks of the views: each corner's timing model and each mode's constraints against the block's own timing
.PHONY: view-checks
view-checks: $(BUILD)/views/$(DESIGN)_ss.lib $(BUILD)/views/$(DESIGN)_tt.lib $(BUILD)/views/$(DESIGN)_ff.lib
	fail=0; \
	scripts/compare_views --views $(BUILD)/views --work $(BUILD)/view_checks/models || fail=1; \
	PNR="$(PNR)" scripts/check_view_sdc --views $(BUILD)/views --routed $(FINAL)/$(DESIGN).odb \
	  --work $(BUILD)/view_checks/constraints || fail=1; \
	exit $$fail

# Engineering change on the routed design: ECO_EDITS names an edit script, else a repair round runs
$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/route/$(DESIGN).odb flow/eco.tcl flow/modes.tcl $(SETTINGS) $(ECO_EDITS)
	mkdir -p $(@D)
	IN_DIR=$(<D) OUT_DIR=$(@D) ECO_EDITS=$(ECO_EDITS) $(PNR) flow/eco.tcl 2>&1 | tee $(@D)/eco.log | sed -n '/^eco:/p;/VIOLATED/p'

# Functional ECO 1 on the routed release 1.0 database
# The patch of eco/ applies to a copy of the RTL and testbench, which the
# ECO's design description names; rtl/ and tb/ stay as released.
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

.PHONY: eco1-src eco1-synth
eco1-synth: $(ECO1)/synth/$(DESIGN).v

# Files are copied over only where their content changed, so that a testbench
# change leaves synthesis and layout as they are.
eco1-src:
	rm -rf $(ECO1_SRC)/new
	mkdir -p $(ECO1_SRC)/new
	cp -r rtl tb $(ECO1_SRC)/new
	patch -s -p1 -d $(ECO1_SRC)/new --no-backup-if-mismatch < eco/eco1.patch
	rsync -rc --delete $(ECO1_SRC)/new/rtl $(ECO1_SRC)/new/tb $(ECO1_SRC)/
	rm -rf $(ECO1_SRC)/new

# Testbench of the fast grade: ECO 1's copy, with the figures that follow the
# core period taken from the run's period
FAST_SRC := build/fast/src

.PHONY: fast-src
fast-src:
	rm -rf $(FAST_SRC)/new
	mkdir -p $(FAST_SRC)/new
	cp -r rtl tb $(FAST_SRC)/new
	patch -s -p1 -d $(FAST_SRC)/new --no-backup-if-mismatch < eco/eco1.patch
	patch -s -p1 -d $(FAST_SRC)/new --no-backup-if-mismatch < fast/bench.patch
	rsync -rc --delete $(FAST_SRC)/new/rtl $(FAST_SRC)/new/tb $(FAST_SRC)/
	rm -rf $(FAST_SRC)/new

# Decoder probe: completion beats one a core cycle on the patched decoder, and
# the release 1.0 decoder seen to fail the same probe
.PHONY: eco1-probe
eco1-probe: eco1-src tests/cases/decoder_probe.sv
	mkdir -p $(ECO1)/probe
	cd $(ECO1)/probe && $(SIMULATE) $(CURDIR)/$(ECO1_SRC)/rtl/doorbell_decode.sv $(CURDIR)/tests/cases/decoder_probe.sv \
	  --top decoder_probe 2>&1 | tee patched.log | grep '^probe:'
	cd $(ECO1)/probe && ! $(SIMULATE) $(CURDIR)/rtl/doorbell_decode.sv $(CURDIR)/tests/cases/decoder_probe.sv \
	  --top decoder_probe > release.log 2>&1
	grep -c 'one a cycle gives' $(ECO1)/probe/release.log | sed 's/^/eco1-probe: release 1.0 decoder fails, misses: /'

# Arbiter probe: a request that waits behind its port's head past 255 cycles
# reads 255 once it is popped. The same arbiter with slot 12's saturation
# removed, as in sign-off mutant 5 of the grade's draw, is seen to fail.
FAST_PROBE := build/fastprobe

.PHONY: fast-probe
fast-probe: fast-src tests/cases/arbiter_age_probe.sv
	mkdir -p $(FAST_PROBE)
	cd $(FAST_PROBE) && $(SIMULATE) $(CURDIR)/$(FAST_SRC)/rtl/latency_arbiter.sv $(CURDIR)/tests/cases/arbiter_age_probe.sv \
	  --top arbiter_age_probe 2>&1 | tee grade.log | grep '^probe: [A-Z]'
	sed "s/entry_age_next\[s\] = age_step(entry_age\[s\]);/entry_age_next[s] = s == 12 ? entry_age[s] + 8'd1 : age_step(entry_age[s]);/" \
	  $(FAST_SRC)/rtl/latency_arbiter.sv > $(FAST_PROBE)/latency_arbiter_mutant.sv
	! cmp -s $(FAST_SRC)/rtl/latency_arbiter.sv $(FAST_PROBE)/latency_arbiter_mutant.sv
	cd $(FAST_PROBE) && ! $(SIMULATE) latency_arbiter_mutant.sv $(CURDIR)/tests/cases/arbiter_age_probe.sv \
	  --top arbiter_age_probe > mutant.log 2>&1
	grep '^probe: FAIL' $(FAST_PROBE)/mutant.log | sed 's/^probe:/fast-probe: slot 12 without saturation:/'

# The ECO's rules stand only in a make of the release's own: under BUILD=$(ECO1) the release's
# stage rules own those folders, and a grade's make, which exports the grade's period and
# settings, must never build the ECO.
ECO1_RULES := $(if $(filter $(ECO1),$(BUILD))$(FLOW_GRADE),,yes)

# The patched RTL goes through the same synthesis rule, with its own build folder.
ifeq ($(ECO1_RULES),yes)
$(ECO1)/synth/$(DESIGN).v: eco1-src constraints/func.sdc tools/synth.tcl
	$(MAKE) synth BUILD=$(ECO1) RTL_FILES="$(ECO1_RTL)"
endif

# The cone edits: the patched netlist's changed cones copied onto the routed release
ECO1_FROM := build/$(DESIGN)/trim
ECO1_CHAINS := build/$(DESIGN)/stitch/scan_chains.txt

.PHONY: eco1-cones
eco1-cones: $(ECO1)/cones/edits.tcl

$(ECO1)/cones/edits.tcl: $(ECO1)/synth/$(DESIGN).v $(ECO1_FROM)/$(DESIGN).v scripts/eco_cones
	mkdir -p $(@D)
	scripts/eco_cones --rewire --new $< --routed $(ECO1_FROM)/$(DESIGN).v --liberty "$(LIBERTY_FILES)" --out $(@D)

# Layout of ECO 1, a folder a step, each from the database of the step before
# The steps name the release by its netlist, which no rule makes: through its database they would
# remake the release whenever flow/settings.tcl changes. ECO1_EDITS and ECO1_LAYOUT let a trial
# run other edits into another folder.
ECO1_EDITS ?= $(ECO1)/cones/edits.tcl
ECO1_LAYOUT ?= $(ECO1)
ECO1_STEP = IN_DIR=$(<D) OUT_DIR=$(@D) RELEASE_NOTES=$(ECO1_LAYOUT)/edit
ECO1_TIMED := flow/modes.tcl flow/settings.tcl flow/eco1_settings.tcl flow/eco1_changes.tcl constraints/func.sdc constraints/shift.sdc

# Under BUILD=$(ECO1), as in the synthesis call, the release's stage rules own these folders.
ifeq ($(ECO1_RULES),yes)
.PHONY: eco1 eco1-edit eco1-place eco1-route eco1-repair eco1-fill
eco1: $(ECO1_LAYOUT)/finish/$(DESIGN).gds
eco1-edit: $(ECO1_LAYOUT)/edit/$(DESIGN).odb
eco1-place: $(ECO1_LAYOUT)/place/$(DESIGN).odb
eco1-route: $(ECO1_LAYOUT)/route/$(DESIGN).odb
eco1-repair: $(ECO1_LAYOUT)/repair/$(DESIGN).odb
eco1-fill: $(ECO1_LAYOUT)/fill/$(DESIGN).odb

$(ECO1_LAYOUT)/edit/$(DESIGN).odb: $(ECO1_FROM)/$(DESIGN).v $(ECO1_EDITS) flow/eco1_edit.tcl flow/eco1_changes.tcl flow/settings.tcl flow/eco1_settings.tcl
	mkdir -p $(@D)
	IN_DIR=$(<D) OUT_DIR=$(@D) RELEASE_NOTES=$(@D) ECO1_EDITS=$(ECO1_EDITS) \
	  $(PNR) flow/eco1_edit.tcl 2>&1 | tee $(@D)/edit.log | sed -n '/^eco1_edit:/p'

$(ECO1_LAYOUT)/place/$(DESIGN).odb: $(ECO1_LAYOUT)/edit/$(DESIGN).odb $(ECO1_CHAINS) flow/eco1_place.tcl $(ECO1_TIMED)
	mkdir -p $(@D)
	$(ECO1_STEP) SCAN_CHAINS=$(ECO1_CHAINS) $(PNR) flow/eco1_place.tcl 2>&1 | tee $(@D)/place.log | sed -n '/^eco1_place:/p'

$(ECO1_LAYOUT)/route/$(DESIGN).odb: $(ECO1_LAYOUT)/place/$(DESIGN).odb flow/eco1_route.tcl $(ECO1_TIMED)
	mkdir -p $(@D)
	$(ECO1_STEP) $(PNR) flow/eco1_route.tcl 2>&1 | tee $(@D)/route.log | sed -n '/^eco1_route:/p;/DRT-1231/p'

$(ECO1_LAYOUT)/repair/$(DESIGN).odb: $(ECO1_LAYOUT)/route/$(DESIGN).odb flow/eco1_repair.tcl $(ECO1_TIMED)
	mkdir -p $(@D)
	$(ECO1_STEP) $(PNR) flow/eco1_repair.tcl 2>&1 | tee $(@D)/repair.log | sed -n '/^eco1_repair:/p;/RCX-091/p'

$(ECO1_LAYOUT)/fill/$(DESIGN).odb: $(ECO1_LAYOUT)/repair/$(DESIGN).odb flow/eco1_fill.tcl $(ECO1_TIMED)
	mkdir -p $(@D)
	$(ECO1_STEP) NEW_CELLS=$(ECO1_LAYOUT)/route/new_cells.txt $(PNR) flow/eco1_fill.tcl 2>&1 | tee $(@D)/fill.log | sed -n '/^eco1_fill:/p'

$(ECO1_LAYOUT)/finish/$(DESIGN).gds: $(ECO1_LAYOUT)/fill/$(DESIGN).odb flow/gds_merge.py
	mkdir -p $(@D)
	$(GDS_MERGE) -rd def_file=$(<D)/$(DESIGN).def -rd gds_file=$@ -r flow/gds_merge.py 2>&1 | tee $(@D)/finish.log | sed -n '/^gds_merge:/p'
endif

# Synchronizer ECO 2 on the routed release 1.1 database, a folder a step, at release 1.3's
# constraints: CORE_PERIOD_PS set to the release's own period halves the crossing bounds
ECO2 := build/eco2
ECO2_PERIOD_PS := 888.9
CROSSINGS_TAU := build/crossings
ECO2_TIMED := flow/settings.tcl flow/eco2_settings.tcl flow/eco1_changes.tcl constraints/func.sdc constraints/shift.sdc
ECO2_STEP = IN_DIR=$(<D) OUT_DIR=$(@D) RELEASE_NOTES=$(ECO2)/swap CORE_PERIOD_PS=$(ECO2_PERIOD_PS)

# As for ECO 1, a make with the ECO's folder as BUILD, or a grade's make, holds none of these rules.
ECO2_RULES := $(if $(filter $(ECO2),$(BUILD))$(FLOW_GRADE),,yes)

ifeq ($(ECO2_RULES),yes)
.PHONY: eco2 eco2-swap eco2-time eco2-before eco2-repair eco2-route eco2-fill
eco2: $(ECO2)/finish/$(DESIGN).gds
eco2-swap: $(ECO2)/swap/$(DESIGN).odb
eco2-time: $(ECO2)/time/scenes.tsv
eco2-before: $(ECO2)/before/scenes.tsv
eco2-repair: $(ECO2)/repair/$(DESIGN).odb
eco2-fill: $(ECO2)/fill/$(DESIGN).odb

# Crossing paths and the stages' hold on release 1.1 at release 1.3's constraints, before the swap
$(ECO2)/before/scenes.tsv: $(ECO1)/fill/$(DESIGN).odb flow/eco2_time.tcl $(ECO2_TIMED)
	mkdir -p $(@D)
	$(ECO2_STEP) HOLD_LIST_PS=45 $(PNR) flow/eco2_time.tcl 2>&1 | tee $(@D)/time.log | sed -n '/^eco2_time:/p'

$(ECO2)/swap/$(DESIGN).odb: $(ECO1)/fill/$(DESIGN).odb flow/eco2_swap.tcl flow/settings.tcl flow/eco2_settings.tcl flow/eco1_changes.tcl
	mkdir -p $(@D)
	$(ECO2_STEP) $(PNR) flow/eco2_swap.tcl 2>&1 | tee $(@D)/swap.log | sed -n '/^eco2_swap:/p'

$(ECO2)/time/scenes.tsv: $(ECO2)/swap/$(DESIGN).odb flow/eco2_time.tcl $(ECO2_TIMED)
	mkdir -p $(@D)
	$(ECO2_STEP) $(PNR) flow/eco2_time.tcl 2>&1 | tee $(@D)/time.log | sed -n '/^eco2_time:/p'

$(ECO2)/repair/$(DESIGN).odb: $(ECO2)/swap/$(DESIGN).odb flow/eco2_repair.tcl $(ECO2_TIMED)
	mkdir -p $(@D)
	$(ECO2_STEP) $(PNR) flow/eco2_repair.tcl 2>&1 | tee $(@D)/repair.log | sed -n '/^eco2_repair: round [0-9]*,/p;/^eco2_repair: [^r]/p'

$(ECO2)/fill/$(DESIGN).odb: $(ECO2)/repair/$(DESIGN).odb flow/eco2_fill.tcl $(ECO2_TIMED)
	mkdir -p $(@D)
	$(ECO2_STEP) $(PNR) flow/eco2_fill.tcl 2>&1 | tee $(@D)/fill.log | sed -n '/^eco2_fill:/p'

$(ECO2)/finish/$(DESIGN).gds: $(ECO2)/fill/$(DESIGN).odb flow/gds_merge.py
	mkdir -p $(@D)
	$(GDS_MERGE) -rd def_file=$(<D)/$(DESIGN).def -rd gds_file=$@ -r flow/gds_merge.py 2>&1 | tee $(@D)/finish.log | sed -n '/^gds_merge:/p'

# Exceptions of the [frozen] table, from the stages and the new cells
.PHONY: eco2-except
eco2-except: $(ECO2)/fill/$(DESIGN).odb
	scripts/eco2_except --stages $(ECO2)/swap/sync_stages.txt --new-cells $(ECO2)/repair/new_cells.tsv \
	  --def $(ECO2)/fill/$(DESIGN).def --config signoff/txp_eco2.toml
endif

# Static drop of the placed grid, with the bump feeds for the sign-off configuration and the
# macro powers of the limits in use
LIMITS ?= signoff/txp.limits.toml
drop: $(BUILD)/drop/sources.toml

$(BUILD)/drop/sources.toml: $(BUILD)/place/$(DESIGN).odb flow/drop.tcl $(SETTINGS) $(LIMITS)
	mkdir -p $(@D)
	IN_DIR=$(BUILD)/place OUT_DIR=$(@D) LIMITS=$(LIMITS) $(PNR) flow/drop.tcl 2>&1 | tee $(@D)/drop.log | sed -n '/^drop:/p;/^Percentage/p;/^Worstcase IR/p;/^Net /p'

# Checks of the global placement in both modes
check: $(BUILD)/check/passed

$(BUILD)/check/passed: $(BUILD)/place_global/$(DESIGN).odb flow/check.tcl flow/check_endpoints.tcl constraints/func.sdc constraints/shift.sdc
	mkdir -p $(@D)
	for mode in func shift; do \
	  MODE=$$mode IN_DIR=$(<D) OUT_DIR=$(@D) $(PNR) flow/check.tcl 2>&1 | tee $(@D)/check.$$mode.log | sed -n '/^check:/p' || exit 1; \
	done
	tclsh flow/check_endpoints.tcl $(@D)/unconstrained.func.txt $(@D)/unconstrained.shift.txt
	touch $@

# Continuous integration: synthesis through global placement, with its checks
ci-flow: check

# Equivalence of a stage's netlist against the RTL, the global placement's by default
EQUIV_STAGE ?= place_global
equiv: $(BUILD)/$(EQUIV_STAGE)/$(DESIGN).odb
	DESIGN_TOP=$(DESIGN) RTL_FILES="$(addprefix $(BUILD)/synth/rtl/,$(RTL_FILES))" \
	  $(EQUIVALENCE) $(BUILD)/$(EQUIV_STAGE)/$(DESIGN).v $(BUILD)/synth $(BUILD)/equiv_$(EQUIV_STAGE)

# Constraints and taps of the placed design, by the sign-off command
early: $(BUILD)/place/$(DESIGN).odb
	signoff run signoff/txp.toml --early $(BUILD)/place/$(DESIGN).def

# Pictures of the placed and the routed design
picture: doc/layout_placed.png doc/layout.png

doc/layout_placed.png: $(BUILD)/place/$(DESIGN).odb flow/picture.tcl
	DEF=$(BUILD)/place/$(DESIGN).def PNG=$@ $(PICTURE) flow/picture.tcl

doc/layout.png: $(FINAL)/$(DESIGN).odb flow/picture.tcl
	DEF=$(FINAL)/$(DESIGN).def PNG=$@ $(PICTURE) flow/picture.tcl

# Protocol models, outside CI
.PHONY: model
model:
	$(MAKE) -C model model

# Floorplan and scan targets of the placed design, and the abstract against it where ABSTRACT names one
ABSTRACT ?=
.PHONY: floorplan-check
floorplan-check: $(BUILD)/place/$(DESIGN).odb $(ABSTRACT)
	python3 scripts/check_floorplan.py $(BUILD)/place/$(DESIGN).def --chains $(CHAINS) $(if $(ABSTRACT),--lef $(ABSTRACT))

# Continuous integration
# The sign-off command's source checks, coverage and mutants come first, with
# the source checks of ECO 1, of the fast grade, of ECO 2 and of the compact
# derivative on their copies beside them, one after the other on cores of their
# own, then the flow through global placement with its checks, equivalence, the
# early sign-off of the placed design and the floorplan and scan check, and the
# derivative's floorplan through placement with its floorplan check and early
# sign-off.
.PHONY: ci
ci:
	$(MAKE) eco1-src fast-src
	mkdir -p build/signoff
	(signoff run signoff/txp_eco1.toml -j 4 --only lock,design,bench --out build/signoff/txp_eco1 \
	  > build/signoff/txp_eco1.ci.log 2>&1; echo $$? > build/signoff/txp_eco1.ci.status; \
	  signoff run signoff/txp_fast.toml -j 4 --only lock,design,bench --out build/signoff/txp_fast \
	  > build/signoff/txp_fast.ci.log 2>&1; echo $$? > build/signoff/txp_fast.ci.status; \
	  signoff run signoff/txp_eco2.toml -j 4 --only lock,design --out build/signoff/txp_eco2_ci \
	  > build/signoff/txp_eco2.ci.log 2>&1; echo $$? > build/signoff/txp_eco2.ci.status; \
	  signoff run signoff/txp_compact.toml -j 4 --only lock,design --out build/signoff/txp_compact_ci \
	  > build/signoff/txp_compact.ci.log 2>&1; echo $$? > build/signoff/txp_compact.ci.status) & \
	signoff run signoff/txp.toml -j 11 --only lock,design,bench,coverage,mutants; status=$$?; \
	wait; cat build/signoff/txp_eco1.ci.log build/signoff/txp_fast.ci.log build/signoff/txp_eco2.ci.log build/signoff/txp_compact.ci.log; \
	test $$status -eq 0 && test "$$(cat build/signoff/txp_eco1.ci.status)" = 0 && \
	  test "$$(cat build/signoff/txp_fast.ci.status)" = 0 && test "$$(cat build/signoff/txp_eco2.ci.status)" = 0 && \
	  test "$$(cat build/signoff/txp_compact.ci.status)" = 0
	$(MAKE) ci-flow
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) floorplan-check
	$(MAKE) compact-place
	$(COMPACT_FLOORPLAN_CHECK) $(COMPACT)/place/$(DESIGN).def
	$(MAKE) compact-early

# Reset check and layout targets, beside the sign-off command
.PHONY: xprop targets
xprop: $(BUILD)/synth/$(DESIGN).v
	scripts/xprop_sim --netlist $<

targets: $(BUILD)/floorplan/$(DESIGN).odb $(FINAL)/$(DESIGN).odb
	PNR="$(PNR)" scripts/targets --floorplan $< --routed $(FINAL)/$(DESIGN).odb

# Scan shift simulation of the routed netlist through every chain
.PHONY: scan-sim
MODELS ?= rtl/models
scan-sim: $(FINAL)/$(DESIGN).odb
	scripts/scan_shift_sim --netlist $(FINAL)/$(DESIGN).v --chains $(CHAINS) --models $(MODELS) --work $(BUILD)/scan_sim

# Views and checks of ECO 1, on its filled layout
# The views, the view checks and the equivalence to the RTL run the release's
# rules in a make of their own with the ECO's folder as BUILD. Ask that make
# only for targets that read fill/ or write views/: one under floorplan/,
# place/ or route/ would start the release's stages on the ECO netlist.
ifeq ($(ECO1_RULES),yes)
ECO1_FINAL := $(ECO1)/fill
ECO1_SCAN_CHAINS := $(ECO1)/place/scan_chains.txt
ECO1_AS_BUILD = BUILD=$(ECO1) FINAL=$(ECO1_FINAL) CHAINS=$(ECO1_SCAN_CHAINS)

.PHONY: eco1-views eco1-view-checks eco1-equiv eco1-equiv-rtl eco1-equiv-rtl-direct eco1-equiv-synth eco1-equiv-synthesis eco1-floorplan-check eco1-scan-sim \
  eco1-xprop eco1-targets
ifeq ($(BUILD),build/$(DESIGN))
views: eco1-views
endif

eco1-views: $(ECO1)/finish/$(DESIGN).gds
	$(MAKE) views $(ECO1_AS_BUILD)

eco1-view-checks: eco1-views
	$(MAKE) view-checks $(ECO1_AS_BUILD)

# Equivalence of the routed netlist against the patched RTL and against its synthesized netlist, and of
# that netlist against the patched RTL
eco1-equiv: eco1-equiv-rtl eco1-equiv-synth eco1-equiv-synthesis

eco1-equiv-synthesis: $(ECO1)/synth/$(DESIGN).v
	DESIGN_TOP=$(DESIGN) RTL_FILES="$(addprefix $(ECO1)/synth/rtl/,$(ECO1_RTL))" \
	  $(EQUIVALENCE) $< $(ECO1)/synth $(ECO1)/equiv_synthesis

# The routed netlist keeps release 1.0's gates outside the changed cones, which the synthesis stages do not
# reach, so the proof runs as a chain through the patched synthesized netlist, each link proved.
eco1-equiv-rtl: $(ECO1_FINAL)/$(DESIGN).odb $(ECO1)/synth/$(DESIGN).v
	DESIGN_TOP=$(DESIGN) RTL_FILES="$(addprefix $(ECO1)/synth/rtl/,$(ECO1_RTL))" THREADS=4 BUDGET_WALL_S=1800 \
	  $(EQUIVALENCE_CHAINED) $(ECO1_FINAL)/$(DESIGN).v $(ECO1)/synth $(ECO1)/equiv_rtl_chained $(ECO1)/synth/$(DESIGN).v

# The same claim in one step, which ends without a proof (run record ECO 1, Equivalence to the RTL)
eco1-equiv-rtl-direct: $(ECO1_FINAL)/$(DESIGN).odb
	$(MAKE) equiv $(ECO1_AS_BUILD) EQUIV_STAGE=fill RTL_FILES="$(ECO1_RTL)"

eco1-equiv-synth: $(ECO1_FINAL)/$(DESIGN).odb $(ECO1)/synth/$(DESIGN).v
	DESIGN_TOP=$(DESIGN) $(EQUIVALENCE) $(ECO1_FINAL)/$(DESIGN).v $(ECO1)/synth $(ECO1)/equiv_synth $(ECO1)/synth/$(DESIGN).v

eco1-floorplan-check: $(ECO1_FINAL)/$(DESIGN).odb eco1-views
	python3 scripts/check_floorplan.py $(ECO1_FINAL)/$(DESIGN).def --chains $(ECO1_SCAN_CHAINS) --lef $(ECO1)/views/$(DESIGN).lef

eco1-scan-sim: $(ECO1_FINAL)/$(DESIGN).odb
	scripts/scan_shift_sim --netlist $(ECO1_FINAL)/$(DESIGN).v --chains $(ECO1_SCAN_CHAINS) --models $(ECO1_SRC)/rtl/models \
	  --work $(ECO1)/scan_sim

eco1-xprop: $(ECO1)/synth/$(DESIGN).v
	scripts/xprop_sim --design eco/design.json --netlist $< --bench $(ECO1_SRC)/tb/xprop_tb.sv --models $(ECO1_SRC)/rtl/models \
	  --work $(ECO1)/xprop

# Picture of the routed ECO
.PHONY: eco1-picture
eco1-picture: doc/layout_eco1.png

doc/layout_eco1.png: $(ECO1_FINAL)/$(DESIGN).odb flow/picture.tcl
	DEF=$(ECO1_FINAL)/$(DESIGN).def PNG=$@ $(PICTURE) flow/picture.tcl

# Picture of the floorplan: macros, kept M7 bands and placed cells of release 1.1, without wiring or fill
# The picture is cut to a palette, since the cells' texture makes the full-colour image large.
.PHONY: floorplan-picture
floorplan-picture: doc/floorplan.png

doc/floorplan.png: $(ECO1_FINAL)/$(DESIGN).odb flow/picture_floorplan.tcl
	DEF=$(ECO1_FINAL)/$(DESIGN).def PNG=$@ $(PICTURE) flow/picture_floorplan.tcl

# The release's floorplan is read as it lies, since a rule for it would remake the release.
eco1-targets: $(ECO1_FINAL)/$(DESIGN).odb
	PNR="$(PNR)" scripts/targets --floorplan build/$(DESIGN)/floorplan/$(DESIGN).odb --routed $< --work $(ECO1)/targets
endif

# Views and checks of ECO 2 (release 1.3), on its filled layout, at its own constraints
ifeq ($(ECO2_RULES),yes)
ECO2_FINAL := $(ECO2)/fill
ECO2_SCAN_CHAINS := $(ECO1)/place/scan_chains.txt
ECO2_AS_BUILD = BUILD=$(ECO2) FINAL=$(ECO2_FINAL) CHAINS=$(ECO2_SCAN_CHAINS) CORE_PERIOD_PS=$(ECO2_PERIOD_PS)
ECO2_RUN ?= build/signoff/txp_eco2

.PHONY: eco2-views eco2-view-checks eco2-equiv eco2-floorplan-check eco2-scan-sim eco2-xprop eco2-targets \
  eco2-crossing-bounds eco2-mtbf eco2-picture
ifeq ($(BUILD),build/$(DESIGN))
views: eco2-views
endif

eco2-views: $(ECO2)/finish/$(DESIGN).gds
	$(MAKE) views $(ECO2_AS_BUILD)

eco2-view-checks: eco2-views
	$(MAKE) view-checks $(ECO2_AS_BUILD)

# The swap and the hold cells change no function: the routed netlist against release 1.1's
eco2-equiv: $(ECO2_FINAL)/$(DESIGN).odb $(ECO1_FINAL)/$(DESIGN).odb
	DESIGN_TOP=$(DESIGN) $(EQUIVALENCE) $(ECO2_FINAL)/$(DESIGN).v $(ECO1)/synth $(ECO2)/equiv_release $(ECO1_FINAL)/$(DESIGN).v

eco2-floorplan-check: $(ECO2_FINAL)/$(DESIGN).odb eco2-views
	python3 scripts/check_floorplan.py $(ECO2_FINAL)/$(DESIGN).def --chains $(ECO2_SCAN_CHAINS) --lef $(ECO2)/views/$(DESIGN).lef

eco2-scan-sim: $(ECO2_FINAL)/$(DESIGN).odb
	scripts/scan_shift_sim --netlist $(ECO2_FINAL)/$(DESIGN).v --chains $(ECO2_SCAN_CHAINS) --models $(ECO1_SRC)/rtl/models \
	  --work $(ECO2)/scan_sim

eco2-xprop: $(ECO2_FINAL)/$(DESIGN).odb
	scripts/xprop_sim --design eco/design.json --netlist $(ECO2_FINAL)/$(DESIGN).v --bench $(ECO1_SRC)/tb/xprop_tb.sv \
	  --models $(ECO1_SRC)/rtl/models --work $(ECO2)/xprop

eco2-targets: $(ECO2_FINAL)/$(DESIGN).odb
	CORE_PERIOD_PS=$(ECO2_PERIOD_PS) PNR="$(PNR)" scripts/targets --floorplan build/$(DESIGN)/floorplan/$(DESIGN).odb --routed $< \
	  --work $(ECO2)/targets --change '^eco2_hold_'

# Crossing bounds of release 1.3's constraints, each printed
eco2-crossing-bounds:
	CORE_PERIOD_PS=$(ECO2_PERIOD_PS) scripts/check_crossing_bounds --sdc constraints/func.sdc --sdc constraints/shift.sdc \
	  --period-ps $(ECO2_PERIOD_PS) --half --work $(ECO2)/crossings

# Flag lead and failure rates of the synchronizers on a sign-off run of release 1.3, at SS and TT
# The target is the specification's: 3.2e11 s (10,000 years) into every domain
ECO2_MTBF_TARGET_S := 3.2e11
eco2-mtbf: $(CROSSINGS_TAU)/mtbf_sl/SS/tau.tsv $(CROSSINGS_TAU)/mtbf_sl/TT/tau.tsv
	scripts/crossing_lead --run $(ECO2_RUN) --work $(ECO2)/lead --tau $(CROSSINGS_TAU)/mtbf_sl/SS/tau.tsv \
	  --mtbf-target-s $(ECO2_MTBF_TARGET_S)
	scripts/crossing_lead --run $(ECO2_RUN) --work $(ECO2)/lead --reuse --tau $(CROSSINGS_TAU)/mtbf_sl/TT/tau.tsv \
	  --mtbf-target-s $(ECO2_MTBF_TARGET_S)

# Picture of the routed ECO 2
eco2-picture: doc/layout_eco2.png

doc/layout_eco2.png: $(ECO2_FINAL)/$(DESIGN).odb flow/picture.tcl
	DEF=$(ECO2_FINAL)/$(DESIGN).def PNG=$@ $(PICTURE) flow/picture.tcl
endif

# Metastability time constant and window of the SLVT synchronizer flop, by transient simulation
$(CROSSINGS_TAU)/mtbf_sl/%/tau.tsv: scripts/sync_tau
	scripts/sync_tau --cell SDFHx1_ASAP7_75t_SL --corner $* --work $(CROSSINGS_TAU)/mtbf_sl

# Fast grade, release 1.2: release 1.1's source, with the bench's period patch, laid out afresh by
# the release's stage rules in a folder of its own at the grade's core period, on release 1.1's
# outline and pins. The core period comes from the grade's design description.
FAST := build/fast
FAST_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("fast/design.json"))["files"]))')
FAST_PERIOD_PS = $(shell python3 -c 'import json; print(1000 * [c["period_ns"] for c in json.load(open("fast/design.json"))["clocks"] if c["port"] == "clk_core"][0])')
FAST_AS_BUILD = BUILD=$(FAST) RTL_FILES="$(FAST_RTL)" CORE_PERIOD_PS=$(FAST_PERIOD_PS) FLOW_GRADE=fast \
  OUTLINE_DEF=$(ECO1)/fill/$(DESIGN).def LIMITS=signoff/txp_fast.limits.toml

# Under BUILD=$(FAST) the release's rules own the stage folders.
ifneq ($(BUILD),$(FAST))
.PHONY: fast fast-synth fast-place fast-route fast-drop fast-check
fast: fast-src | $(ECO1)/fill/$(DESIGN).def
	$(MAKE) finish $(FAST_AS_BUILD)

fast-synth: fast-src | $(ECO1)/fill/$(DESIGN).def
	$(MAKE) synth $(FAST_AS_BUILD)

fast-place: fast-src | $(ECO1)/fill/$(DESIGN).def
	$(MAKE) place $(FAST_AS_BUILD)

fast-route: fast-src | $(ECO1)/fill/$(DESIGN).def
	$(MAKE) route $(FAST_AS_BUILD)

fast-drop: fast-src | $(ECO1)/fill/$(DESIGN).def
	$(MAKE) drop $(FAST_AS_BUILD)

fast-check: fast-src | $(ECO1)/fill/$(DESIGN).def
	$(MAKE) check $(FAST_AS_BUILD)

# Views and the project's own checks of the grade, by the release's rules in the grade's make
.PHONY: fast-views fast-view-checks fast-equiv fast-floorplan-check fast-scan-sim fast-xprop fast-targets fast-picture
ifeq ($(BUILD),build/$(DESIGN))
views: fast-views
endif

fast-views: fast
	$(MAKE) views $(FAST_AS_BUILD)

fast-view-checks: fast-views
	$(MAKE) view-checks $(FAST_AS_BUILD)

fast-equiv: fast
	$(MAKE) equiv EQUIV_STAGE=trim $(FAST_AS_BUILD)

fast-floorplan-check: fast-views
	$(MAKE) floorplan-check ABSTRACT=$(FAST)/views/$(DESIGN).lef $(FAST_AS_BUILD)

fast-scan-sim: fast
	$(MAKE) scan-sim MODELS=$(FAST_SRC)/rtl/models $(FAST_AS_BUILD)

fast-xprop: fast-synth
	scripts/xprop_sim --design fast/design.json --netlist $(FAST)/synth/$(DESIGN).v --bench $(FAST_SRC)/tb/xprop_tb.sv \
	  --models $(FAST_SRC)/rtl/models --work $(FAST)/xprop

fast-targets: fast
	$(MAKE) targets $(FAST_AS_BUILD)

# Picture of the routed grade
fast-picture: doc/layout_fast.png

doc/layout_fast.png: $(FAST)/trim/$(DESIGN).odb flow/picture.tcl
	DEF=$(FAST)/trim/$(DESIGN).def PNG=$@ $(PICTURE) flow/picture.tcl
endif

# Compact derivative, release 1.4: release 1.1's source laid out afresh from synthesis by the
# release's stage rules in a folder of its own, at release 1.3's constraints, on the chip's
# allotment, with a floorplan, pins and grid of its own. It reads no other build: the pins come
# from the committed pin-order table.
COMPACT := build/compact
COMPACT_PERIOD_PS := 888.9
COMPACT_FINAL := $(COMPACT)/hold_eco
COMPACT_AS_BUILD = BUILD=$(COMPACT) RTL_FILES="$(ECO1_RTL)" CORE_PERIOD_PS=$(COMPACT_PERIOD_PS) FLOW_GRADE=compact \
  FLOORPLAN_TCL=flow/compact_floorplan.tcl FLOORPLAN_INPUTS=compact/pin_order.tsv PDN_TCL=flow/compact_pdn.tcl \
  LIMITS=signoff/txp_compact.limits.toml FINAL=$(COMPACT_FINAL)

# Pin-order table, written once from release 1.3's routed DEF; the derivative's build never runs this
.PHONY: pin-order
pin-order: $(ECO2)/fill/$(DESIGN).def
	scripts/pin_order $< --out compact/pin_order.tsv

# Under BUILD=$(COMPACT) the release's rules own the stage folders.
ifneq ($(BUILD),$(COMPACT))
.PHONY: compact compact-synth compact-floorplan compact-place-global compact-place compact-cts compact-route compact-drop compact-check
compact: eco1-src
	$(MAKE) finish $(COMPACT_AS_BUILD)

compact-synth: eco1-src
	$(MAKE) synth $(COMPACT_AS_BUILD)

compact-floorplan: eco1-src
	$(MAKE) pdn $(COMPACT_AS_BUILD)

compact-place-global: eco1-src
	$(MAKE) place_global $(COMPACT_AS_BUILD)

compact-place: eco1-src
	$(MAKE) place $(COMPACT_AS_BUILD)

compact-cts: eco1-src
	$(MAKE) cts $(COMPACT_AS_BUILD)

compact-route: eco1-src
	$(MAKE) route $(COMPACT_AS_BUILD)

compact-drop: eco1-src
	$(MAKE) drop $(COMPACT_AS_BUILD)

compact-check: eco1-src
	$(MAKE) check $(COMPACT_AS_BUILD)

# Views and the project's own checks of the derivative, by the release's rules in the derivative's make
COMPACT_CHAINS := $(COMPACT)/stitch/scan_chains.txt
COMPACT_RUN ?= build/signoff/txp_compact
COMPACT_FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --limits signoff/txp_compact.limits.toml --spec doc/plan.rst \
  --pin-order compact/pin_order.tsv --chains $(COMPACT_CHAINS)

.PHONY: compact-views compact-view-checks compact-equiv compact-floorplan-check compact-floorplan-probe compact-scan-sim \
  compact-xprop compact-targets compact-crossing-bounds compact-mtbf compact-picture compact-early
ifeq ($(BUILD),build/$(DESIGN))
views: compact-views
endif

compact-views: compact
	$(MAKE) views $(COMPACT_AS_BUILD)

compact-view-checks: compact-views
	$(MAKE) view-checks $(COMPACT_AS_BUILD)

compact-equiv: compact
	$(MAKE) equiv EQUIV_STAGE=hold_eco $(COMPACT_AS_BUILD)

# Floorplan and scan check of the routed layout with the derivative's figures: the die area of the
# locked limits, the utilization floor of the specification, the pin-order table; then the same
# check seen to fail on a copy of the placed layout one row taller than the allotment allows
compact-floorplan-check: compact-views
	$(COMPACT_FLOORPLAN_CHECK) $(COMPACT_FINAL)/$(DESIGN).def --lef $(COMPACT)/views/$(DESIGN).lef
	$(MAKE) compact-floorplan-probe

compact-floorplan-probe: compact
	mkdir -p $(COMPACT)/probe
	scripts/taller_outline $(COMPACT)/place/$(DESIGN).def $(COMPACT)/probe/taller.def
	! $(COMPACT_FLOORPLAN_CHECK) $(COMPACT)/probe/taller.def > $(COMPACT)/probe/taller.log 2>&1
	grep '^check_floorplan: FAIL die area' $(COMPACT)/probe/taller.log | sed 's/^check_floorplan:/compact-floorplan-probe: one row taller:/'
	sed -E '0,/\( [0-9]+ ([0-9]+) \) (via7_8_)/s//( 138528 \1 ) \2/' $(COMPACT)/place/$(DESIGN).def > $(COMPACT)/probe/band_via.def
	! cmp -s $(COMPACT)/place/$(DESIGN).def $(COMPACT)/probe/band_via.def
	! $(COMPACT_FLOORPLAN_CHECK) $(COMPACT)/probe/band_via.def > $(COMPACT)/probe/band_via.log 2>&1
	grep '^check_floorplan: FAIL no supply via' $(COMPACT)/probe/band_via.log | sed 's/^check_floorplan:/compact-floorplan-probe: a via moved into band 1:/'

compact-scan-sim: compact
	$(MAKE) scan-sim MODELS=$(ECO1_SRC)/rtl/models $(COMPACT_AS_BUILD)

compact-xprop: compact
	scripts/xprop_sim --design eco/design.json --netlist $(COMPACT_FINAL)/$(DESIGN).v --bench $(ECO1_SRC)/tb/xprop_tb.sv \
	  --models $(ECO1_SRC)/rtl/models --work $(COMPACT)/xprop

compact-targets: compact
	CORE_PERIOD_PS=$(COMPACT_PERIOD_PS) PNR="$(PNR)" scripts/targets --floorplan $(COMPACT)/floorplan/$(DESIGN).odb \
	  --routed $(COMPACT_FINAL)/$(DESIGN).odb --work $(COMPACT)/targets --spec doc/plan.rst

# Crossing bounds of the derivative's constraints, each printed
compact-crossing-bounds:
	CORE_PERIOD_PS=$(COMPACT_PERIOD_PS) scripts/check_crossing_bounds --sdc constraints/func.sdc --sdc constraints/shift.sdc \
	  --period-ps $(COMPACT_PERIOD_PS) --half --work $(COMPACT)/crossings

# Failure rates of the synchronizers on a sign-off run of the derivative, at SS and TT, against the
# specification's target of 3.2e11 s into every domain
compact-mtbf: $(CROSSINGS_TAU)/mtbf_sl/SS/tau.tsv $(CROSSINGS_TAU)/mtbf_sl/TT/tau.tsv
	scripts/crossing_lead --run $(COMPACT_RUN) --work $(COMPACT)/lead --tau $(CROSSINGS_TAU)/mtbf_sl/SS/tau.tsv \
	  --mtbf-target-s $(ECO2_MTBF_TARGET_S)
	scripts/crossing_lead --run $(COMPACT_RUN) --work $(COMPACT)/lead --reuse --tau $(CROSSINGS_TAU)/mtbf_sl/TT/tau.tsv \
	  --mtbf-target-s $(ECO2_MTBF_TARGET_S)

# Constraints and taps of the derivative's placement, by the sign-off command
compact-early: compact-place
	signoff run signoff/txp_compact.toml --early $(COMPACT)/place/$(DESIGN).def --out build/signoff/txp_compact_early

# Pictures of the derivative: its floorplan with the placed cells, and the routed layout
compact-picture: doc/floorplan_compact.png doc/layout_compact.png

doc/floorplan_compact.png: $(COMPACT)/place/$(DESIGN).odb flow/picture_floorplan.tcl
	DEF=$(COMPACT)/place/$(DESIGN).def PNG=$@ $(PICTURE) flow/picture_floorplan.tcl

doc/layout_compact.png: $(COMPACT_FINAL)/$(DESIGN).odb flow/picture.tcl
	DEF=$(COMPACT_FINAL)/$(DESIGN).def PNG=$@ $(PICTURE) flow/picture.tcl
endif

# Crossing bounds of both modes' constraints: the releases' at one core period,
# and the grade's at half its period (reset ports at one period)
.PHONY: crossing-bounds
crossing-bounds:
	env -u CORE_PERIOD_PS scripts/check_crossing_bounds --sdc constraints/func.sdc --sdc constraints/shift.sdc \
	  --period-ps 888.9 --release --work build/crossings
	CORE_PERIOD_PS=$(FAST_PERIOD_PS) scripts/check_crossing_bounds --sdc constraints/func.sdc --sdc constraints/shift.sdc \
	  --period-ps $(FAST_PERIOD_PS) --grade --work build/crossings

# Sign-off of release 1.0, ECO 1 (release 1.1), the fast grade (release 1.2), ECO 2 (release 1.3) and
# the compact derivative (release 1.4): the five layouts to GDS with their views, the routed DEFs of
# 1.0 to 1.3 against the checksums that their releases signed off, the sign-off command at the release
# bars on each, then the project's own checks. Two sign-off runs at most go side by side, for memory. Every step runs even after one
# fails, and the target fails if any did. The steps are
# recipe lines of their own, because make -n runs a whole line that holds a sub-make, which would
# start the sign-off command.
SIGNOFF_MISSES := build/signoff/misses.txt
.PHONY: signoff
signoff: finish views eco1 fast eco2 compact
	mkdir -p $(dir $(SIGNOFF_MISSES)) && rm -f $(SIGNOFF_MISSES)
	sha256sum --strict -c runs/released_defs.sha256 || echo "releases 1.0 to 1.3: a rebuilt routed DEF differs from the signed-off one" >> $(SIGNOFF_MISSES)
	(signoff run signoff/txp_eco1.toml -j 7 --release --out build/signoff/txp_eco1 > build/signoff/txp_eco1.log 2>&1 \
	  || echo "ECO 1: sign-off" >> $(SIGNOFF_MISSES)) & \
	signoff run signoff/txp.toml -j 7 --release || echo "release 1.0: sign-off" >> $(SIGNOFF_MISSES); \
	wait; cat build/signoff/txp_eco1.log
	(signoff run signoff/txp_eco2.toml -j 7 --release --out $(ECO2_RUN) > build/signoff/txp_eco2.log 2>&1 \
	  || echo "ECO 2: sign-off" >> $(SIGNOFF_MISSES)) & \
	signoff run signoff/txp_fast.toml -j 7 --release --out build/signoff/txp_fast \
	  || echo "fast grade: sign-off" >> $(SIGNOFF_MISSES); \
	wait; cat build/signoff/txp_eco2.log
	signoff run signoff/txp_compact.toml -j 14 --release --out $(COMPACT_RUN) || echo "compact derivative: sign-off" >> $(SIGNOFF_MISSES)
	$(MAKE) equiv EQUIV_STAGE=trim || echo "release 1.0: equiv" >> $(SIGNOFF_MISSES)
	$(MAKE) floorplan-check ABSTRACT=$(BUILD)/views/$(DESIGN).lef || echo "release 1.0: floorplan-check" >> $(SIGNOFF_MISSES)
	$(MAKE) scan-sim || echo "release 1.0: scan-sim" >> $(SIGNOFF_MISSES)
	$(MAKE) xprop || echo "release 1.0: xprop" >> $(SIGNOFF_MISSES)
	$(MAKE) targets || echo "release 1.0: targets" >> $(SIGNOFF_MISSES)
	$(MAKE) view-checks || echo "release 1.0: view-checks" >> $(SIGNOFF_MISSES)
	$(MAKE) eco1-equiv-rtl || echo "ECO 1: eco1-equiv-rtl" >> $(SIGNOFF_MISSES)
	$(MAKE) eco1-equiv-synth || echo "ECO 1: eco1-equiv-synth" >> $(SIGNOFF_MISSES)
	$(MAKE) eco1-equiv-synthesis || echo "ECO 1: eco1-equiv-synthesis" >> $(SIGNOFF_MISSES)
	$(MAKE) eco1-floorplan-check || echo "ECO 1: eco1-floorplan-check" >> $(SIGNOFF_MISSES)
	$(MAKE) eco1-scan-sim || echo "ECO 1: eco1-scan-sim" >> $(SIGNOFF_MISSES)
	$(MAKE) eco1-xprop || echo "ECO 1: eco1-xprop" >> $(SIGNOFF_MISSES)
	$(MAKE) eco1-targets || echo "ECO 1: eco1-targets" >> $(SIGNOFF_MISSES)
	$(MAKE) eco1-view-checks || echo "ECO 1: eco1-view-checks" >> $(SIGNOFF_MISSES)
	$(MAKE) fast-equiv || echo "fast grade: fast-equiv" >> $(SIGNOFF_MISSES)
	$(MAKE) fast-floorplan-check || echo "fast grade: fast-floorplan-check" >> $(SIGNOFF_MISSES)
	$(MAKE) fast-scan-sim || echo "fast grade: fast-scan-sim" >> $(SIGNOFF_MISSES)
	$(MAKE) fast-xprop || echo "fast grade: fast-xprop" >> $(SIGNOFF_MISSES)
	$(MAKE) fast-targets || echo "fast grade: fast-targets" >> $(SIGNOFF_MISSES)
	$(MAKE) fast-view-checks || echo "fast grade: fast-view-checks" >> $(SIGNOFF_MISSES)
	$(MAKE) fast-probe || echo "fast grade: fast-probe" >> $(SIGNOFF_MISSES)
	$(MAKE) crossing-bounds || echo "fast grade: crossing-bounds" >> $(SIGNOFF_MISSES)
	$(MAKE) eco2-equiv || echo "ECO 2: eco2-equiv" >> $(SIGNOFF_MISSES)
	$(MAKE) eco2-floorplan-check || echo "ECO 2: eco2-floorplan-check" >> $(SIGNOFF_MISSES)
	$(MAKE) eco2-scan-sim || echo "ECO 2: eco2-scan-sim" >> $(SIGNOFF_MISSES)
	$(MAKE) eco2-xprop || echo "ECO 2: eco2-xprop" >> $(SIGNOFF_MISSES)
	$(MAKE) eco2-targets || echo "ECO 2: eco2-targets" >> $(SIGNOFF_MISSES)
	$(MAKE) eco2-view-checks || echo "ECO 2: eco2-view-checks" >> $(SIGNOFF_MISSES)
	$(MAKE) eco2-crossing-bounds || echo "ECO 2: eco2-crossing-bounds" >> $(SIGNOFF_MISSES)
	$(MAKE) eco2-mtbf || echo "ECO 2: eco2-mtbf" >> $(SIGNOFF_MISSES)
	$(MAKE) compact-equiv || echo "compact derivative: compact-equiv" >> $(SIGNOFF_MISSES)
	$(MAKE) compact-floorplan-check || echo "compact derivative: compact-floorplan-check" >> $(SIGNOFF_MISSES)
	$(MAKE) compact-scan-sim || echo "compact derivative: compact-scan-sim" >> $(SIGNOFF_MISSES)
	$(MAKE) compact-xprop || echo "compact derivative: compact-xprop" >> $(SIGNOFF_MISSES)
	$(MAKE) compact-targets || echo "compact derivative: compact-targets" >> $(SIGNOFF_MISSES)
	$(MAKE) compact-view-checks || echo "compact derivative: compact-view-checks" >> $(SIGNOFF_MISSES)
	$(MAKE) compact-crossing-bounds || echo "compact derivative: compact-crossing-bounds" >> $(SIGNOFF_MISSES)
	$(MAKE) compact-mtbf || echo "compact derivative: compact-mtbf" >> $(SIGNOFF_MISSES)
	if [ -s $(SIGNOFF_MISSES) ]; then sed 's/^/signoff: FAIL /' $(SIGNOFF_MISSES); exit 1; fi
	echo "signoff: every step passed"

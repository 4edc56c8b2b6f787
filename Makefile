# Winterset-TXP build

DESIGN := txp
BUILD ?= build/$(DESIGN)
THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILDER_BYTES ?=
DESIGN_JSON := mend/design.json
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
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
# The core period in ps, from which the constraints derive the crossing bounds, a grade's stage
# settings, and the DEF whose die and pins the floorplan takes: release 1.3's, from the pin frame
CORE_PERIOD_PS ?= 888.9
FLOW_GRADE ?=
OUTLINE_DEF ?= $(BUILD)/frame/$(DESIGN).def
SETTINGS = flow/settings.tcl $(if $(FLOW_GRADE),flow/grade_$(FLOW_GRADE).tcl)
# The floorplan and grid scripts, and what the floorplan reads beside the netlist
FLOORPLAN_TCL ?= flow/floorplan.tcl
FLOORPLAN_INPUTS ?=
PDN_TCL ?= flow/pdn.tcl
export FLOW_HOME PLATFORM_DIR THREADS BUILDER_BYTES RTL_FILES SCAN_REPLACE SCAN_STITCH LIBERTY_FILES IGNORED_CELLS BUDGET_WALL_S
export CORE_PERIOD_PS FLOW_GRADE OUTLINE_DEF

include tools/tools.mk

.PHONY: synth floorplan pdn scan place_global stitch place cts hold route trim finish eco drop check ci-flow equiv early picture

# Source: release 1.0's RTL and testbench, which stay as released, with ECO 1's patch and each
# mend's testbench and RTL patches in turn, where they exist, in a copy that the design description names. Files are copied
# over only where their content changed, so that a testbench change leaves synthesis as it is.
SRC := $(BUILD)/src
SRC_PATCHES := eco/eco1.patch $(wildcard mend/bench.patch mend/rtl.patch mend/drop_bench.patch mend/drop_rtl.patch \
  mend/store_bench.patch mend/store_rtl.patch mend/feed_bench.patch mend/feed_rtl.patch mend/write_bench.patch \
  mend/write_rtl.patch mend/guard_bench.patch mend/guard_rtl.patch mend/lead_bench.patch mend/lead_rtl.patch \
  mend/flush_bench.patch mend/flush_rtl.patch)
BENCH_FILES = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join(d["files"] + d["bench"]["files"]))')

.PHONY: src
src: $(SRC)/patched

$(SRC)/patched: $(wildcard rtl/*.sv tb/*.sv) $(SRC_PATCHES)
	rm -rf $(SRC)/new
	mkdir -p $(SRC)/new
	cp -r rtl tb $(SRC)/new
	for patch in $(SRC_PATCHES); do patch -s -p1 -d $(SRC)/new --no-backup-if-mismatch < $$patch || exit 1; done
	rsync -rc --delete $(SRC)/new/rtl $(SRC)/new/tb $(SRC)/
	rm -rf $(SRC)/new
	touch $@

$(filter $(SRC)/%,$(BENCH_FILES)): $(SRC)/patched ;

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

# Die and pins of release 1.3, whose place on the chip the layout takes, from the committed table
$(BUILD)/frame/$(DESIGN).def: outline/pins.tsv scripts/pin_frame
	mkdir -p $(@D)
	scripts/pin_frame def $< --out $@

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

# Hold ECO on the trimmed database, the shift mode at the fast corner alone
$(BUILD)/hold_eco/$(DESIGN).odb: $(BUILD)/trim/$(DESIGN).odb flow/hold_eco.tcl $(SETTINGS) constraints/func.sdc constraints/shift.sdc
	mkdir -p $(@D)
	IN_DIR=$(<D) OUT_DIR=$(@D) $(PNR) flow/hold_eco.tcl 2>&1 | tee $(@D)/hold_eco.log | sed -n '/^hold_eco:/p;/VIOLATED/p'

# The last stage of the layout, which the GDS, the views and the checks read
FINAL := $(BUILD)/hold_eco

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


# The sign-off configuration of the layout
CONFIG := signoff/txp_mend.toml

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
	signoff run $(CONFIG) --early $(BUILD)/place/$(DESIGN).def --out build/signoff/early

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
# The sign-off command's source checks, coverage and mutants, then the flow through global
# placement with its checks, equivalence of the global placement's netlist to the RTL, the early
# sign-off of the placed design, and the floorplan and scan check.
.PHONY: ci
ci: $(SRC)/patched
	mkdir -p build/signoff
	$(MAKE) -j 2 ci-checks ci-layout

# The sign-off command's checks of the source beside the flow to global placement, which shares
# no file with them
.PHONY: ci-checks ci-layout
ci-checks:
	signoff run $(CONFIG) -j 14 --only lock,design,bench,coverage,mutants --out build/signoff/ci

ci-layout:
	$(MAKE) ci-flow
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) floorplan-check

# Reset check and layout targets, beside the sign-off command
.PHONY: xprop targets
xprop: $(BUILD)/synth/$(DESIGN).v
	scripts/xprop_sim --design $(DESIGN_JSON) --netlist $< --bench $(SRC)/tb/xprop_tb.sv --models rtl/models --work $(BUILD)/xprop

targets: $(BUILD)/floorplan/$(DESIGN).odb $(FINAL)/$(DESIGN).odb
	PNR="$(PNR)" scripts/targets --floorplan $< --routed $(FINAL)/$(DESIGN).odb --work $(BUILD)/targets

# Scan shift simulation of the routed netlist through every chain
.PHONY: scan-sim
MODELS ?= rtl/models
scan-sim: $(FINAL)/$(DESIGN).odb
	scripts/scan_shift_sim --netlist $(FINAL)/$(DESIGN).v --chains $(CHAINS) --models $(MODELS) --work $(BUILD)/scan_sim


# The testbench's runs at both builder widths of the specification's accepted range, in the
# simulator, each with two seeds
BENCH_TESTS = $(shell python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_SEEDS := 1 2

.PHONY: bench-widths
bench-widths: $(SRC)/patched
	mkdir -p build/bench
	fail=0; \
	for width in 32 16; do \
	  for test in $(BENCH_TESTS); do \
	    for seed in $(BENCH_SEEDS); do \
	      log=$(CURDIR)/build/bench/$$test.$$width.$$seed.log; \
	      $(BENCH) $$width $$test $$seed $$log $(addprefix $(CURDIR)/,$(BENCH_FILES)) $(CURDIR)/rtl/models/*.sv \
	        $$([ $$width = 16 ] && echo $(CURDIR)/tests/cases/builder16.sv) && tail -n 3 $$log | grep -q '^BENCH PASS' \
	        && echo "bench-widths: PASS $$test at $$width bytes, seed $$seed" \
        || { echo "bench-widths: FAIL $$test at $$width bytes, seed $$seed: $$(grep -m1 'ERROR\|FAIL' $$log)"; fail=1; }; \
	    done; \
	  done; \
	done; \
	exit $$fail

# Mend probes: each mend's directed cases on the source just before it, the earlier source with the
# mend's testbench patches, at the widths that each case names. Each case must fail there with its
# own message; the error limit is lifted so that every case in a run is reached.
MEND_PROBE := build/mend_probe

# Release 1.5's mend, on release 1.3's source
MEND_PROBE_1.5_PATCHES := eco/eco1.patch mend/bench.patch
MEND_PROBE_1.5_CASES := \
  32,16:bulk:'word inside a packet is neither data, terminate nor error' \
  32,16:errors:'sent whole although its doorbell or data was cut short' \
  32,16:errors:'clean doorbell behind a one-beat short doorbell of port [0-9] never sent' \
  32,16:reset_mac:'rose by 1 for an error word lost to a MAC reset' \
  32,16:inline_latency:'core cycles to its egress crossing, the budget gives 9' \
  32,16:preempt:'preemptable frame not cut for an express frame behind an abandoned doorbell' \
  32,16:preempt:'started with an SMD-S and was not cut for the express frame behind it' \
  32,16:preempt:'frame with SFD or SMD-E ends with an mCRC' \
  32,16:preempt:'SMD-S[0-3], expected SMD-S[0-3]'

# Release 1.6's mend, on release 1.5's source
MEND_PROBE_1.6_PATCHES := eco/eco1.patch mend/bench.patch mend/rtl.patch mend/drop_bench.patch mend/store_bench.patch
MEND_PROBE_1.6_CASES := \
  32,16:preempt:'whose data had all arrived before its start, ended with an error word' \
  16:inline_latency:'behind an inline burst: .* above the host and egress sides'

# Release 1.7's mend, on release 1.6's source
MEND_PROBE_1.7_PATCHES := eco/eco1.patch mend/bench.patch mend/rtl.patch mend/drop_bench.patch mend/drop_rtl.patch \
  mend/store_bench.patch mend/store_rtl.patch mend/feed_bench.patch mend/write_bench.patch
MEND_PROBE_1.7_CASES := \
  16:preempt:'ended with an error word after .* amid abandoned doorbells ahead of clean ones' \
  16:inline_latency:'behind a long inline burst: .* above the host and egress sides'

# Release 1.8's mend, on release 1.7's source
MEND_PROBE_1.8_PATCHES := eco/eco1.patch mend/bench.patch mend/rtl.patch mend/drop_bench.patch mend/drop_rtl.patch \
  mend/store_bench.patch mend/store_rtl.patch mend/feed_bench.patch mend/feed_rtl.patch mend/write_bench.patch \
  mend/write_rtl.patch mend/guard_bench.patch mend/lead_bench.patch mend/flush_bench.patch
MEND_PROBE_1.8_CASES := \
  16:errors:'whose last beat came .* host cycles late was not sent whole' \
  16:preempt:'while its late cut waited behind express starts of other ports' \
  32,16:reset_mac:'after MAC reset edge A (idle port) was not sent whole'

# Run one release's probe: release, then the names of its patch and case lists
define mend_probe
	rm -rf $(MEND_PROBE)/$(1) && mkdir -p $(MEND_PROBE)/$(1)/src
	cp -r rtl tb $(MEND_PROBE)/$(1)/src
	for patch in $($(2)); do patch -s -p1 -d $(MEND_PROBE)/$(1)/src --no-backup-if-mismatch < $$patch || exit 1; done
	fail=0; \
	for case in $($(3)); do \
	  widths=$${case%%:*}; rest=$${case#*:}; test=$${rest%%:*}; message=$${rest#*:}; \
	  for width in $${widths//,/ }; do \
	    log=$(CURDIR)/$(MEND_PROBE)/$(1)/$$test.$$width.log; \
	    [ -f $$log ] || $(BENCH) $$width $$test 1 $$log $(subst $(SRC)/,$(CURDIR)/$(MEND_PROBE)/$(1)/src/,$(BENCH_FILES)) \
	      $(CURDIR)/rtl/models/*.sv +error_limit=100000 $$([ $$width = 16 ] && echo $(CURDIR)/tests/cases/builder16.sv) || true; \
	    if tail -n 3 $$log | grep -q '^BENCH FAIL' && grep -q "$$message" $$log; then \
	      echo "mend-probe: before release $(1)'s mend, $$test at $$width bytes fails: $$(grep -c "$$message" $$log) x $$message"; \
	    else \
	      echo "mend-probe: FAIL before release $(1)'s mend, $$test at $$width bytes does not show: $$message"; fail=1; \
	    fi; \
	  done; \
	done; \
	exit $$fail
endef

.PHONY: mend-probe mend-probe-1.5 mend-probe-1.6 mend-probe-1.7 mend-probe-1.8
mend-probe: mend-probe-1.5 mend-probe-1.6 mend-probe-1.7 mend-probe-1.8

mend-probe-1.5: $(MEND_PROBE_1.5_PATCHES)
	$(call mend_probe,1.5,MEND_PROBE_1.5_PATCHES,MEND_PROBE_1.5_CASES)

mend-probe-1.6: $(MEND_PROBE_1.6_PATCHES)
	$(call mend_probe,1.6,MEND_PROBE_1.6_PATCHES,MEND_PROBE_1.6_CASES)

mend-probe-1.7: $(MEND_PROBE_1.7_PATCHES)
	$(call mend_probe,1.7,MEND_PROBE_1.7_PATCHES,MEND_PROBE_1.7_CASES)

mend-probe-1.8: $(MEND_PROBE_1.8_PATCHES)
	$(call mend_probe,1.8,MEND_PROBE_1.8_PATCHES,MEND_PROBE_1.8_CASES)

# Arbiter probe: a request that waits behind its port's head past 255 cycles reads 255 once it is
# popped. The same arbiter with slot 12's saturation removed is seen to fail.
ARBITER_PROBE := build/arbiter_probe

.PHONY: arbiter-probe
arbiter-probe: rtl/latency_arbiter.sv tests/cases/arbiter_age_probe.sv
	mkdir -p $(ARBITER_PROBE)
	$(PROBE) arbiter_age_probe $(CURDIR)/$(ARBITER_PROBE)/release.log $(CURDIR)/rtl/latency_arbiter.sv \
	  $(CURDIR)/tests/cases/arbiter_age_probe.sv
	grep '^probe: [A-Z]' $(ARBITER_PROBE)/release.log
	sed "s/entry_age_next\[s\] = age_step(entry_age\[s\]);/entry_age_next[s] = s == 12 ? entry_age[s] + 8'd1 : age_step(entry_age[s]);/" \
	  rtl/latency_arbiter.sv > $(ARBITER_PROBE)/latency_arbiter_mutant.sv
	! cmp -s rtl/latency_arbiter.sv $(ARBITER_PROBE)/latency_arbiter_mutant.sv
	! $(PROBE) arbiter_age_probe $(CURDIR)/$(ARBITER_PROBE)/mutant.log $(CURDIR)/$(ARBITER_PROBE)/latency_arbiter_mutant.sv \
	  $(CURDIR)/tests/cases/arbiter_age_probe.sv
	grep '^probe: FAIL' $(ARBITER_PROBE)/mutant.log | sed 's/^probe:/arbiter-probe: slot 12 without saturation:/'

# Crossing bounds of both modes' constraints at the core period, each printed
.PHONY: crossing-bounds
crossing-bounds:
	scripts/check_crossing_bounds --sdc constraints/func.sdc --sdc constraints/shift.sdc \
	  --period-ps $(CORE_PERIOD_PS) --half --work $(BUILD)/crossings

# Metastability time constant and window of the SLVT synchronizer flop, by transient simulation
CROSSINGS_TAU := build/crossings

$(CROSSINGS_TAU)/mtbf_sl/%/tau.tsv: scripts/sync_tau
	scripts/sync_tau --cell SDFHx1_ASAP7_75t_SL --corner $* --work $(CROSSINGS_TAU)/mtbf_sl

# Flag lead and failure rates of the synchronizers on a sign-off run, at SS and TT, against the
# specification's target of 3.2e11 s (10,000 years) into every domain
MTBF_TARGET_S := 3.2e11
SIGNOFF_RUN ?= build/signoff/$(basename $(notdir $(CONFIG)))

.PHONY: mtbf
mtbf: $(CROSSINGS_TAU)/mtbf_sl/SS/tau.tsv $(CROSSINGS_TAU)/mtbf_sl/TT/tau.tsv
	scripts/crossing_lead --run $(SIGNOFF_RUN) --work $(BUILD)/lead --tau $(CROSSINGS_TAU)/mtbf_sl/SS/tau.tsv \
	  --mtbf-target-s $(MTBF_TARGET_S)
	scripts/crossing_lead --run $(SIGNOFF_RUN) --work $(BUILD)/lead --reuse --tau $(CROSSINGS_TAU)/mtbf_sl/TT/tau.tsv \
	  --mtbf-target-s $(MTBF_TARGET_S)

# Picture of the floorplan: macros, kept M7 bands and placed cells, without wiring or fill
.PHONY: floorplan-picture
floorplan-picture: doc/floorplan.png

doc/floorplan.png: $(FINAL)/$(DESIGN).odb flow/picture_floorplan.tcl
	DEF=$(FINAL)/$(DESIGN).def PNG=$@ $(PICTURE) flow/picture_floorplan.tcl

# Release 1.3's routed DEF, which the sign-off's frozen table compares against: its code at its
# release commit, built in a folder of its own, and checked against the checksum it signed off
REFERENCE_COMMIT := 37a9f07
REFERENCE := build/reference

# Start the release's make without this make's exported settings and command-line variables
REFERENCE_MAKE = env $(addprefix -u ,FLOW_HOME PLATFORM_DIR THREADS BUILDER_BYTES RTL_FILES SCAN_REPLACE SCAN_STITCH \
  LIBERTY_FILES IGNORED_CELLS BUDGET_WALL_S CORE_PERIOD_PS FLOW_GRADE OUTLINE_DEF MAKEFLAGS MAKELEVEL MFLAGS) \
  make -C $(REFERENCE)

.PHONY: reference
reference: $(REFERENCE)/build/eco2/fill/$(DESIGN).def

$(REFERENCE)/build/eco2/fill/$(DESIGN).def: runs/released_defs.sha256
	rm -rf $(REFERENCE) && mkdir -p $(REFERENCE)
	git archive $(REFERENCE_COMMIT) | tar -x -C $(REFERENCE)
	$(REFERENCE_MAKE) finish > $(REFERENCE)/build.log 2>&1
	$(REFERENCE_MAKE) eco2-fill >> $(REFERENCE)/build.log 2>&1
	grep ' build/eco2/fill/$(DESIGN).def$$' runs/released_defs.sha256 | (cd $(REFERENCE) && sha256sum --strict -c)

# Sign-off: the layout to GDS with its views and release 1.3's routed DEF, the routed DEF against
# the checksum that the newest release signed off, the sign-off command at the release bars, then
# the project's own checks. The checksum file names each release's DEF by its path in that
# release's tree, oldest first, so the last line with the final stage's path is the newest. Every
# step runs even after one fails, and the target fails if any did. The steps are recipe lines of their own, because make -n runs a whole
# line that holds a sub-make, which would start the sign-off command.
SIGNOFF_MISSES := build/signoff/misses.txt

.PHONY: signoff
signoff: src finish views reference
	mkdir -p $(dir $(SIGNOFF_MISSES)) && rm -f $(SIGNOFF_MISSES)
	grep ' $(FINAL)/$(DESIGN).def$$' runs/released_defs.sha256 | tail -n 1 | sha256sum --strict -c \
	  || echo "the routed DEF differs from the signed-off one" >> $(SIGNOFF_MISSES)
	signoff run $(CONFIG) -j 14 --release --out $(SIGNOFF_RUN) || echo "sign-off" >> $(SIGNOFF_MISSES)
	$(MAKE) equiv EQUIV_STAGE=$(notdir $(FINAL)) || echo "equiv" >> $(SIGNOFF_MISSES)
	$(MAKE) floorplan-check ABSTRACT=$(BUILD)/views/$(DESIGN).lef || echo "floorplan-check" >> $(SIGNOFF_MISSES)
	$(MAKE) scan-sim || echo "scan-sim" >> $(SIGNOFF_MISSES)
	$(MAKE) xprop || echo "xprop" >> $(SIGNOFF_MISSES)
	$(MAKE) targets || echo "targets" >> $(SIGNOFF_MISSES)
	$(MAKE) view-checks || echo "view-checks" >> $(SIGNOFF_MISSES)
	$(MAKE) crossing-bounds || echo "crossing-bounds" >> $(SIGNOFF_MISSES)
	$(MAKE) mtbf || echo "mtbf" >> $(SIGNOFF_MISSES)
	$(MAKE) arbiter-probe || echo "arbiter-probe" >> $(SIGNOFF_MISSES)
	$(MAKE) bench-widths || echo "bench-widths" >> $(SIGNOFF_MISSES)
	$(MAKE) -k mend-probe || echo "mend-probe" >> $(SIGNOFF_MISSES)
	if [ -s $(SIGNOFF_MISSES) ]; then sed 's/^/signoff: FAIL /' $(SIGNOFF_MISSES); exit 1; fi
	echo "signoff: every step passed"

.DELETE_ON_ERROR:
.PHONY: model-test report-gate-enables ir-combined synth-partition synth-top equiv-partition equiv-top equiv-layout-partition equiv-layout-top \
        early-partition early-top function-partition function-top ci ci-floorplan ci-route signoff FORCE

PDK_ROOT ?= /opt/pdk
# the layout flow's platform files; exported, since the layout scripts read it from the environment
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
SLOW_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
       $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
SIGNOFF_CORES ?= 4

include tools/tools.mk
-include flow/layout.mk

# rtl file lists, with the patterns of the design files expanded in order
design_files = $(if $(wildcard $(1)),$(foreach pattern,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)),$(wildcard $(pattern))),$(error $(1) is missing))

# content stamp: the file is rewritten only when the md5 of its inputs or the settings change
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# partition synthesis
TAPS ?=
PARTITION_SYNTH ?= build/vsm_partition/synth
PARTITION_FILES = $(call design_files,designs/vsm_partition.json)
PARTITION_SDC := constraints/vsm_partition.func.sdc constraints/vsm_partition.common.sdc
PARTITION_PARAMETERS = $(if $(TAPS),TAPS=$(TAPS))

synth-partition: $(PARTITION_SYNTH)/synth.v

$(PARTITION_SYNTH)/inputs.md5: FORCE
	$(call stamp,$(PARTITION_FILES) $(PARTITION_SDC) $(SLOW_LIBERTY) $(LEF) tools/synth.tcl,$(PARTITION_PARAMETERS))

$(PARTITION_SYNTH)/synth.v: $(PARTITION_SYNTH)/inputs.md5
	printf '%s\n' $(PARTITION_FILES) > $(@D)/files.f
	$(call synthesize,$(@D),vsm_partition,$(@D)/files.f,$(firstword $(PARTITION_SDC)),rst_core_n,$(PARTITION_PARAMETERS),)

# top synthesis, with each partition a black box
TOP_SYNTH ?= build/jamuna_vsm/synth
TOP_FILES = $(call design_files,design.json)
TOP_SDC := constraints/jamuna_vsm.func.sdc constraints/jamuna_vsm.common.sdc
TOP_RESETS := rst_core_n rst_adc_n rst_ring_n
TOP_CLOCKS := clk_core clk_adc clk_ring

synth-top: $(TOP_SYNTH)/synth.v

$(TOP_SYNTH)/inputs.md5: FORCE
	$(call stamp,$(TOP_FILES) $(TOP_SDC) $(SLOW_LIBERTY) $(LEF) tools/synth.tcl,)

$(TOP_SYNTH)/synth.v: $(TOP_SYNTH)/inputs.md5
	printf '%s\n' $(TOP_FILES) > $(@D)/files.f
	$(call synthesize,$(@D),jamuna_vsm,$(@D)/files.f,$(firstword $(TOP_SDC)),$(TOP_RESETS),,vsm_partition)

# equivalence of each level's netlist with its rtl
# the partition is compared in functional operation, with test_mode and scan_en low, because rst_sync's test
# mux is built of gates that could pulse the reset while test_mode changes; the top has three clocks, so
# pulses on its clocks and resets are left to the crossing check
PARTITION_EQUIV_OPTIONS := "constants: {test_mode: 0, scan_en: 0}"
TOP_EQUIV_OPTIONS := "control_rule: off"

equiv-partition: build/vsm_partition/equiv/passed

build/vsm_partition/equiv/passed: build/vsm_partition/synth/synth.v
	rm -f $@
	mkdir -p $(@D)
	$(call reference,$(@D),vsm_partition,build/vsm_partition/synth/files.f,$(PARTITION_PARAMETERS),,)
	$(call equivalence,vsm_partition,equiv,vsm_partition,synth/synth.v,synth/stages,clk_core,$(PARTITION_EQUIV_OPTIONS))
	touch $@

equiv-top: build/jamuna_vsm/equiv/passed

build/jamuna_vsm/equiv/passed: build/jamuna_vsm/synth/synth.v
	rm -f $@
	mkdir -p $(@D)
	$(call reference,$(@D),jamuna_vsm,build/jamuna_vsm/synth/files.f,,vsm_partition,)
	$(call equivalence,jamuna_vsm,equiv,jamuna_vsm,synth/synth.v,synth/stages,$(TOP_CLOCKS),$(TOP_EQUIV_OPTIONS))
	touch $@

# equivalence of the layout's netlist with the rtl: scan chains are stitched there, so scan_en is held low and
# scan_out, which the rtl ties to 0, is taken off both designs
PARTITION_LAYOUT_DATABASE ?= build/vsm_partition/final.odb
TOP_LAYOUT_DATABASE ?= build/jamuna_vsm/final.odb

equiv-layout-partition: build/vsm_partition/equiv_layout/passed

build/vsm_partition/equiv_layout/passed: $(PARTITION_LAYOUT_DATABASE) build/vsm_partition/synth/synth.v
	rm -f $@
	mkdir -p $(@D)
	$(call layout_netlist,$<,$(@D)/layout.v)
	python3 tools/without_outputs.py $(@D)/layout.v $(@D)/netlist.v vsm_partition scan_out
	$(call reference,$(@D),vsm_partition,build/vsm_partition/synth/files.f,$(PARTITION_PARAMETERS),,scan_out)
	$(call equivalence,vsm_partition,equiv_layout,vsm_partition,equiv_layout/netlist.v,,clk_core,$(PARTITION_EQUIV_OPTIONS))
	touch $@

equiv-layout-top: build/jamuna_vsm/equiv_layout/passed

build/jamuna_vsm/equiv_layout/passed: $(TOP_LAYOUT_DATABASE) build/jamuna_vsm/synth/synth.v
	rm -f $@
	mkdir -p $(@D)
	$(call layout_netlist,$<,$(@D)/layout.v)
	python3 tools/without_outputs.py $(@D)/layout.v $(@D)/netlist.v jamuna_vsm scan_out
	$(call reference,$(@D),jamuna_vsm,build/jamuna_vsm/synth/files.f,,vsm_partition,scan_out)
	$(call equivalence,jamuna_vsm,equiv_layout,jamuna_vsm,equiv_layout/netlist.v,,$(TOP_CLOCKS),$(TOP_EQUIV_OPTIONS) "constants: {scan_en: 0}")
	touch $@

# early sign-off of constraints, on the netlist until a placed layout exists
PARTITION_EARLY ?= $(PARTITION_SYNTH)/synth.v
TOP_EARLY ?= $(TOP_SYNTH)/synth.v

early-partition: $(PARTITION_EARLY)
	signoff run signoff/vsm_partition.toml --early $< -j $(SIGNOFF_CORES)

early-top: $(TOP_EARLY) abstract-partition
	signoff run signoff/jamuna_vsm.toml --early $< -j $(SIGNOFF_CORES)

# lock, design, testbench, coverage and mutants
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

function-partition:
	signoff run signoff/vsm_partition.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES)

function-top:
	signoff run signoff/jamuna_vsm.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES)

# floorplan and scan targets of the placed levels, with misses that signoff/pending lists allowed
ci-floorplan: $(FLOORPLAN_REPORTS)
	python3 scripts/listed_misses.py floorplan $^

# router violations after detailed routing and the ECO stage, and slack after the ECO stage, with misses that
# signoff/pending lists allowed; the checks are prerequisites, not a second make, which would build the same
# stages as the equivalence targets at the same time
ci-route: build/vsm_partition/eco/check.txt build/jamuna_vsm/eco/check.txt
	python3 scripts/listed_misses.py route $^

ci: function-partition function-top early-partition early-top ci-floorplan ci-route \
    equiv-partition equiv-top equiv-layout-partition equiv-layout-top model-test check-reset-crossings

# every level from the checkout to GDS, the whole sign-off of each level, the partition first, the own checks, the
# drop maps, equivalence of both levels' netlists with the RTL and the hand-off views. Run it as make -k -j3 signoff,
# so that the own checks go beside the sign-off runs and a failed step stops only what needs it; the target fails if
# any step did. RELEASE=1 applies the release bars of the sign-off command, under which nothing may be open. The
# floorplan check allows the misses that signoff/pending lists, as in CI.
SIGNOFF_RELEASE = $(if $(RELEASE),--release)
# RECORD=1 writes each level's sign-off figures to runs/signoff.csv
SIGNOFF_RECORD = $(if $(RECORD),--record)
SIGNOFF_STEPS := signoff-partition signoff-top check-scan check-bist check-flat check-idle check-fourstate \
    check-clock-tree check-upf check-wells check-report-buffer check-res-pipe-frequency check-reset-crossings \
    drop-maps ci-floorplan equiv-partition equiv-top \
    equiv-layout-partition equiv-layout-top signoff-handoff
.PHONY: $(SIGNOFF_STEPS)

FINAL_SPEF = build/$(1)/eco/$(1)_{corner}.spef

# static drop of both levels as one grid, fed at the top's taps, with the power of both sign-off runs
ir-combined: build/vsm_partition/final.odb build/jamuna_vsm/final.odb
	PNR="$(PNR)" scripts/ir_maps/combined

build/%/final.v: build/%/final.odb
	$(call layout_netlist,$<,$@)

signoff: $(SIGNOFF_STEPS)

# The partition's run keeps its exit status, so that the top is judged whatever the partition's verdict, and
# its levels check then reports that verdict; signoff-partition fails where the run did.
build/signoff/vsm_partition.exit: layout-partition build/vsm_partition/final.v FORCE
	@mkdir -p $(@D)
	signoff run signoff/vsm_partition.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RELEASE) $(SIGNOFF_RECORD); echo $$? > $@

signoff-partition: build/signoff/vsm_partition.exit
	@exit $$(cat $<)

# the top's lvs and levels checks read the partition's report of the same GDS; its exit status is kept too, so
# that the drop maps and the hand-off are written from its reports whatever its verdict
build/signoff/jamuna_vsm.exit: build/signoff/vsm_partition.exit layout-top build/jamuna_vsm/final.v FORCE
	signoff run signoff/jamuna_vsm.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RELEASE) $(SIGNOFF_RECORD); echo $$? > $@

signoff-top: build/signoff/jamuna_vsm.exit
	@exit $$(cat $<)

check-scan: layout-partition layout-top
	scripts/scan_shift/run --top build/jamuna_vsm/final.odb --partition build/vsm_partition/final.odb \
	    --work build/checks/scan_shift/final

check-bist: layout-partition layout-top
	scripts/bist_gates/run --top build/jamuna_vsm/final.odb --partition build/vsm_partition/final.odb \
	    --work build/checks/bist_gates/final

check-flat: layout-partition layout-top
	scripts/flat_timing/run --top build/jamuna_vsm/final.odb --partition build/vsm_partition/final.odb \
	    --top-spef '$(call FINAL_SPEF,jamuna_vsm)' --partition-spef '$(call FINAL_SPEF,vsm_partition)' \
	    --work build/checks/flat_timing/final

check-idle: layout-partition layout-top
	scripts/idle_power/run --top build/jamuna_vsm/final.odb --partition build/vsm_partition/final.odb \
	    --top-spef build/jamuna_vsm/eco/jamuna_vsm.spef --partition-spef build/vsm_partition/eco/vsm_partition.spef \
	    --work build/checks/idle_power/final

check-fourstate: build/vsm_partition/final.v build/jamuna_vsm/final.v
	TOP_NETLIST=build/jamuna_vsm/final.v PARTITION_NETLIST=build/vsm_partition/final.v scripts/fourstate/run --netlist
	scripts/fourstate/run

# insertion delay and skew of each clock gate's registers at both levels; a skew miss passes where
# signoff/pending lists it, any other failure fails
check-clock-tree: layout-partition layout-top
	scripts/clock_tree/run --level vsm_partition --work build/checks/clock_tree/vsm_partition/final || [ $$? -eq 1 ]
	scripts/clock_tree/run --level jamuna_vsm --work build/checks/clock_tree/jamuna_vsm/final || [ $$? -eq 1 ]
	python3 scripts/listed_misses.py clock_tree build/checks/clock_tree/vsm_partition/final/check.txt \
	    build/checks/clock_tree/jamuna_vsm/final/check.txt

# setup and hold slack into every clock gate's enable, each level in each of its modes at both corners
GATE_ENABLE_RUNS := $(foreach corner,slow fast,$(foreach mode,func shift,vsm_partition:$(mode):$(corner)) \
    $(foreach mode,func monoff shift,jamuna_vsm:$(mode):$(corner)))

report-gate-enables: layout-partition layout-top
	mkdir -p build/checks/gate_enables
	set -e; for run in $(GATE_ENABLE_RUNS); do \
	    set -- $$(echo $$run | tr : ' '); \
	    LEVEL=$$1 MODE=$$2 CORNER=$$3 $(PNR) scripts/gate_enables/report.tcl \
	        > build/checks/gate_enables/$$1.$$2.$$3.txt 2>&1; \
	    grep -A3 '^level ' build/checks/gate_enables/$$1.$$2.$$3.txt; \
	done

check-upf: build/jamuna_vsm/synth/synth.v abstract-partition
	scripts/upf_check

check-wells: layout-partition
	scripts/drc_wells/run build/vsm_partition/final.gds vsm_partition build/checks/drc_wells/partition.lyrdb

check-report-buffer:
	tests/formal/report_buffer/run

# res_pipe's frequency field of each partition against the specification's rule, and the top's surviving mutant
# of the lowest-match marking refuted
check-res-pipe-frequency:
	tests/formal/res_pipe_frequency/run

# no reset port clears a register of another clock domain between its readers' edges, and a four-state run of
# the synthesized netlists with each reset asserted at the other domains' edges
check-reset-crossings: synth-top synth-partition
	scripts/reset_crossings/run

# the reference model against its own cases
model-test:
	python3 model/self_test.py

# the drop maps of each level and of both as one grid, from the sign-off runs' voltage files and power reports
drop-maps: build/signoff/jamuna_vsm.exit
	scripts/ir_maps/run build/signoff/vsm_partition build/signoff/jamuna_vsm doc
	$(MAKE) --no-print-directory ir-combined

signoff-handoff: drop-maps
	$(MAKE) --no-print-directory handoff

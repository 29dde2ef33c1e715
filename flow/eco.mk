# release 1.2: a metal-only change on the frozen top of release 1.1
# The RTL, bench and model changes are patches in eco/, applied in order to a copy under build/eco/source, so the
# tree itself still builds release 1.1. build/eco/design.json is the copy's design.json with the copied paths.
ECO := build/eco
ECO_SOURCE := $(ECO)/source
ECO_DESIGN := $(ECO)/design.json
ECO_LAYOUT := build/jamuna_vsm_eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := design.json $(wildcard rtl/*/*.sv) $(wildcard tb/*.sv) $(wildcard model/*.py)

.PHONY: eco-source function-eco

eco-source: $(ECO_DESIGN)

$(ECO)/source.md5: FORCE
	$(call stamp,$(ECO_COPIED) $(ECO_PATCHES),)

$(ECO_DESIGN): $(ECO)/source.md5
	rm -rf $(ECO_SOURCE) $@
	mkdir -p $(ECO_SOURCE)
	cp -r design.json rtl tb model $(ECO_SOURCE)/
	set -e; for patch in $(ECO_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch --batch -d $(ECO_SOURCE) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	sed -E 's#"(rtl|tb|model)/#"$(ECO_SOURCE)/\1/#g' $(ECO_SOURCE)/design.json > $@.new
	mv $@.new $@

# lock, design, testbench, coverage and mutants of the patched design
function-eco: $(ECO_DESIGN)
	signoff run signoff/jamuna_vsm_eco.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES)

# the patched top, synthesized as release 1.1's top was, with each partition a black box; the gate-level change
# of the layout follows from this netlist, and sign-off proves the changed layout equal to it
ECO_SYNTH := $(ECO)/synth
ECO_FILES = $(call design_files,$(ECO_DESIGN))

.PHONY: synth-eco
synth-eco: $(ECO_SYNTH)/synth.v

$(ECO_SYNTH)/inputs.md5: $(ECO_DESIGN) FORCE
	$(call stamp,$(ECO_FILES) $(TOP_SDC) $(SLOW_LIBERTY) $(LEF) tools/synth.tcl,)

$(ECO_SYNTH)/synth.v: $(ECO_SYNTH)/inputs.md5
	printf '%s\n' $(ECO_FILES) > $(@D)/files.f
	$(call synthesize,$(@D),jamuna_vsm,$(@D)/files.f,$(firstword $(TOP_SDC)),$(TOP_RESETS),,vsm_partition)

# equivalence of the patched synthesis and of the changed layout with the patched RTL, as for the top of 1.1
.PHONY: equiv-eco equiv-layout-eco
equiv-eco: $(ECO)/equiv/passed

$(ECO)/equiv/passed: $(ECO_SYNTH)/synth.v
	rm -f $@
	mkdir -p $(@D)
	$(call reference,$(@D),jamuna_vsm,$(ECO_SYNTH)/files.f,,vsm_partition,)
	$(call equivalence,eco,equiv,jamuna_vsm,synth/synth.v,synth/stages,$(TOP_CLOCKS),$(TOP_EQUIV_OPTIONS))
	touch $@

equiv-layout-eco: $(ECO)/equiv_layout/passed

$(ECO)/equiv_layout/passed: $(ECO_LAYOUT)/final.odb $(ECO_SYNTH)/synth.v
	rm -f $@
	mkdir -p $(@D)
	$(call layout_netlist,$<,$(@D)/layout.v)
	python3 tools/without_outputs.py $(@D)/layout.v $(@D)/netlist.v jamuna_vsm scan_out
	$(call reference,$(@D),jamuna_vsm,$(ECO_SYNTH)/files.f,,vsm_partition,scan_out)
	$(call equivalence,eco,equiv_layout,jamuna_vsm,equiv_layout/netlist.v,,$(TOP_CLOCKS),$(TOP_EQUIV_OPTIONS) "constants: {scan_en: 0}")
	touch $@

# the metal-only change: a scripted stage on the final database of the top of 1.1, with no cell added, removed or
# moved; its folder lies beside the levels' so that the stage finds the partition's views where they stand
ECO_CHANGE := flow/eco/error_alarm.tcl

.PHONY: layout-eco
layout-eco: $(ECO_LAYOUT)/final.gds

$(ECO_LAYOUT)/inputs.md5: build/jamuna_vsm/final.odb layout-force
	$(call layout_stamp,$< constraints/jamuna_vsm.func.sdc $(BACK_END_SCRIPTS) flow/jamuna_vsm/settings.tcl \
	    flow/eco/metal.tcl $(ECO_CHANGE) $(ABSTRACT)/vsm_partition.lef \
	    $(foreach corner,$(ABSTRACT_CORNERS),$(ABSTRACT)/vsm_partition_$(corner).lib))

$(ECO_LAYOUT)/final.odb: $(ECO_LAYOUT)/inputs.md5
	@mkdir -p $(@D)
	@echo "layout: jamuna_vsm metal change"
	@start=$$(date +%s); \
	env LEVEL=jamuna_vsm BUILD_DIR=$(@D) FLOW_DIR=flow THREADS=$(LAYOUT_THREADS) SDC=constraints/jamuna_vsm.func.sdc \
	    START_DATABASE=build/jamuna_vsm/final.odb ECO_CHANGE=$(ECO_CHANGE) $(PNR) flow/eco/metal.tcl \
	    > $(@D)/run.log 2>&1 || { tail -n 20 $(@D)/run.log; exit 1; }; \
	echo "$$(( $$(date +%s) - start ))" > $(@D)/runtime_s
	cat $(@D)/reports/summary.txt

$(ECO_LAYOUT)/final.def: $(ECO_LAYOUT)/final.odb ;

$(ECO_LAYOUT)/gds.md5: $(ECO_LAYOUT)/final.def build/vsm_partition/final.gds abstract-partition layout-force
	$(call layout_stamp,$(ECO_LAYOUT)/final.def build/vsm_partition/final.gds $(ABSTRACT)/vsm_partition.lef \
	    flow/gds.py flow/pad_markers.py $(KIT_GDS) $(KIT_LEF))

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/gds.md5
	$(PYTHON_EXE) flow/gds.py --def $(ECO_LAYOUT)/final.def --top jamuna_vsm --map $(PLATFORM_DIR)/sg13g2.map \
	    --lef $(KIT_LEF) $(ABSTRACT)/vsm_partition.lef --gds $(KIT_GDS) build/vsm_partition/final.gds --out $@.new \
	    > $(ECO_LAYOUT)/gds.log 2>&1 || { cat $(ECO_LAYOUT)/gds.log; exit 1; }
	$(PYTHON_EXE) flow/pad_markers.py --def $(ECO_LAYOUT)/final.def --gds $@.new --top jamuna_vsm \
	    --nets VDD_MON VSS --size 50 --count 8 --out $@
	rm $@.new

$(ECO_LAYOUT)/final.v: $(ECO_LAYOUT)/final.odb
	$(call layout_netlist,$<,$@)

# sign-off of the changed top, after the partition's, and the own checks on its layout with the partition of 1.1
ECO_CHECKS := build/checks/eco
ECO_SIGNOFF_STEPS := signoff-eco check-scan-eco check-bist-eco check-flat-eco check-idle-eco check-fourstate-eco \
    check-upf-eco check-layers-eco drop-maps-eco equiv-eco equiv-layout-eco signoff-handoff-1.2
.PHONY: signoff-1.2 $(ECO_SIGNOFF_STEPS)

signoff-1.2: signoff-partition $(ECO_SIGNOFF_STEPS)

signoff-eco: signoff-partition layout-eco $(ECO_LAYOUT)/final.v $(ECO_DESIGN) $(ECO_SYNTH)/synth.v
	signoff run signoff/jamuna_vsm_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RELEASE)

check-scan-eco: layout-partition layout-eco
	scripts/scan_shift/run --top $(ECO_LAYOUT)/final.odb --partition build/vsm_partition/final.odb \
	    --work $(ECO_CHECKS)/scan_shift

check-bist-eco: layout-partition layout-eco
	scripts/bist_gates/run --top $(ECO_LAYOUT)/final.odb --partition build/vsm_partition/final.odb \
	    --work $(ECO_CHECKS)/bist_gates

check-flat-eco: layout-partition layout-eco
	scripts/flat_timing/run --top $(ECO_LAYOUT)/final.odb --partition build/vsm_partition/final.odb \
	    --top-spef '$(ECO_LAYOUT)/jamuna_vsm_{corner}.spef' --partition-spef '$(call FINAL_SPEF,vsm_partition)' \
	    --work $(ECO_CHECKS)/flat_timing

check-idle-eco: layout-partition layout-eco $(ECO_DESIGN)
	scripts/idle_power/run --top $(ECO_LAYOUT)/final.odb --partition build/vsm_partition/final.odb \
	    --top-spef $(ECO_LAYOUT)/jamuna_vsm.spef --partition-spef build/vsm_partition/eco/vsm_partition.spef \
	    --bench $(ECO_SOURCE)/tb/jamuna_vsm_tb.sv --work $(ECO_CHECKS)/idle_power

check-fourstate-eco: build/vsm_partition/final.v $(ECO_LAYOUT)/final.v $(ECO_DESIGN)
	TOP_NETLIST=$(ECO_LAYOUT)/final.v PARTITION_NETLIST=build/vsm_partition/final.v \
	    FOURSTATE_WORK=$(ECO_CHECKS)/fourstate scripts/fourstate/run --netlist
	DESIGN_JSON=$(ECO_DESIGN) FOURSTATE_WORK=$(ECO_CHECKS)/fourstate scripts/fourstate/run

check-upf-eco: $(ECO_SYNTH)/synth.v abstract-partition
	TOP_NETLIST=$(ECO_SYNTH)/synth.v scripts/upf_check

# the drop maps of the changed top and of both levels as one grid, beside the other views of 1.2
ECO_IR_MAPS := $(ECO)/ir_maps

drop-maps-eco: signoff-eco
	mkdir -p $(ECO_IR_MAPS)
	scripts/ir_maps/run build/signoff/vsm_partition build/signoff/jamuna_vsm_eco $(ECO_IR_MAPS) $(ECO_LAYOUT)/final.def
	PNR="$(PNR)" scripts/ir_maps/combined $(ECO_LAYOUT)/final.odb build/vsm_partition/final.odb \
	    build/signoff/jamuna_vsm_eco/power/instances.tsv build/signoff/vsm_partition/power/instances.tsv \
	    --work $(ECO)/ir_combined --pictures $(ECO_IR_MAPS)

# hand-off of release 1.2: the changed top's views from the layout of the metal change (layout run 55), and the
# partition's views as release 1.1 built them, which the frozen scripts rebuild bit for bit
HANDOFF_ECO := build/handoff_1.2
LAYOUT_RUN_ECO := 55
ECO_ABSTRACT := $(ECO_LAYOUT)/abstract
RELEASE_1_1 := 2ae4668

.PHONY: handoff-1.2 signoff-handoff-1.2 abstract-eco

abstract-eco: $(ECO_ABSTRACT)/jamuna_vsm.lef $(foreach corner,$(ABSTRACT_CORNERS),$(ECO_ABSTRACT)/jamuna_vsm_$(corner).lib)

# eco_run STEP,SCRIPT,ENVIRONMENT: one session on the changed top, its log beside its outputs
define eco_run
	@mkdir -p $(ECO_LAYOUT)/$(1)
	env LEVEL=jamuna_vsm BUILD_DIR=$(ECO_LAYOUT) FLOW_DIR=flow THREADS=$(LAYOUT_THREADS) \
	    SDC=constraints/jamuna_vsm.func.sdc $(3) $(PNR) $(2) > $(ECO_LAYOUT)/$(1)/run.log 2>&1 \
	    || { tail -n 20 $(ECO_LAYOUT)/$(1)/run.log; exit 1; }
endef

$(ECO_ABSTRACT)/inputs.md5: $(ECO_LAYOUT)/final.odb abstract-partition layout-force
	$(call layout_stamp,$< constraints/jamuna_vsm.func.sdc constraints/jamuna_vsm.common.sdc \
	    $(BACK_END_SCRIPTS) flow/jamuna_vsm/settings.tcl flow/abstract.tcl \
	    $(foreach corner,$(ABSTRACT_CORNERS),$(ABSTRACT)/vsm_partition_$(corner).lib))

$(ECO_ABSTRACT)/jamuna_vsm.lef: $(ECO_ABSTRACT)/inputs.md5
	$(call eco_run,abstract/lef,flow/abstract.tcl,CORNER=lef)

$(ECO_ABSTRACT)/jamuna_vsm_%.lib: $(ECO_ABSTRACT)/inputs.md5
	$(call eco_run,abstract/$*,flow/abstract.tcl,CORNER=$*)

ECO_HANDOFF_INPUTS := $(ECO_LAYOUT)/final.odb flow/handoff.tcl $(BACK_END_SCRIPTS) flow/jamuna_vsm/settings.tcl
ECO_HANDOFF_SPEF := $(foreach corner,$(ABSTRACT_CORNERS),$(HANDOFF_ECO)/jamuna_vsm/jamuna_vsm_$(corner).spef)
ECO_IR_MAP_FILES := ir_top_vdd.png ir_top_vdd_mon.png ir_top_vss.png ir_combined_vdd.png ir_combined_vdd_mon.png \
    ir_combined_vss.png

# each view as FILE:SOURCE:PARTITION RUN:TOP RUN:RELEASE, the release with its commit where it is an older one
HANDOFF_ECO_VIEWS := \
    $(foreach view,$(HANDOFF_VIEWS_vsm_partition),$(view):1.1/$(RELEASE_1_1)) \
    jamuna_vsm/jamuna_vsm.gds:$(ECO_LAYOUT)/final.gds:$(LAYOUT_RUN_vsm_partition):$(LAYOUT_RUN_ECO):1.2 \
    jamuna_vsm/jamuna_vsm.lef:$(ECO_ABSTRACT)/jamuna_vsm.lef:$(LAYOUT_RUN_vsm_partition):$(LAYOUT_RUN_ECO):1.2 \
    $(foreach corner,$(ABSTRACT_CORNERS),jamuna_vsm/jamuna_vsm_$(corner).lib:$(ECO_ABSTRACT)/jamuna_vsm_$(corner).lib:$(LAYOUT_RUN_vsm_partition):$(LAYOUT_RUN_ECO):1.2) \
    jamuna_vsm/jamuna_vsm.v:$(ECO_LAYOUT)/final.odb:$(LAYOUT_RUN_vsm_partition):$(LAYOUT_RUN_ECO):1.2 \
    jamuna_vsm/jamuna_vsm_supplies.v:$(ECO_LAYOUT)/final.odb:$(LAYOUT_RUN_vsm_partition):$(LAYOUT_RUN_ECO):1.2 \
    $(foreach corner,$(ABSTRACT_CORNERS),jamuna_vsm/jamuna_vsm_$(corner).spef:$(ECO_LAYOUT)/final.odb:$(LAYOUT_RUN_vsm_partition):$(LAYOUT_RUN_ECO):1.2) \
    $(foreach mode,$(HANDOFF_MODES_jamuna_vsm),jamuna_vsm/jamuna_vsm.$(mode).sdc:constraints/jamuna_vsm.$(mode).sdc:$(LAYOUT_RUN_vsm_partition):$(LAYOUT_RUN_ECO):1.2) \
    $(foreach map,$(ECO_IR_MAP_FILES),jamuna_vsm/ir_maps/$(map):$(ECO_IR_MAPS)/$(map):$(LAYOUT_RUN_vsm_partition):$(LAYOUT_RUN_ECO):1.2) \
    jamuna_vsm/jamuna_vsm.upf:upf/jamuna_vsm.upf:-:-:1.2

$(HANDOFF_ECO)/vsm_partition/%: $(HANDOFF)/vsm_partition/%
	$(handoff_copy)

$(HANDOFF_ECO)/jamuna_vsm/jamuna_vsm.gds: $(ECO_LAYOUT)/final.gds
	$(handoff_copy)

$(HANDOFF_ECO)/jamuna_vsm/jamuna_vsm.lef: $(ECO_ABSTRACT)/jamuna_vsm.lef
	$(handoff_copy)

$(HANDOFF_ECO)/jamuna_vsm/jamuna_vsm_%.lib: $(ECO_ABSTRACT)/jamuna_vsm_%.lib
	$(handoff_copy)

$(HANDOFF_ECO)/jamuna_vsm/ir_maps/%.png: $(ECO_IR_MAPS)/%.png
	$(handoff_copy)

$(HANDOFF_ECO)/jamuna_vsm/jamuna_vsm.upf: upf/jamuna_vsm.upf
	$(handoff_copy)

$(HANDOFF_ECO)/jamuna_vsm/jamuna_vsm.v $(HANDOFF_ECO)/jamuna_vsm/jamuna_vsm_supplies.v &: $(ECO_HANDOFF_INPUTS)
	@mkdir -p $(HANDOFF_ECO)/jamuna_vsm
	$(call eco_run,handoff/netlist,flow/handoff.tcl,VIEW=netlist HANDOFF_DIR=$(HANDOFF_ECO)/jamuna_vsm)

$(ECO_HANDOFF_SPEF) &: $(ECO_HANDOFF_INPUTS)
	@mkdir -p $(HANDOFF_ECO)/jamuna_vsm
	$(call eco_run,handoff/parasitics,flow/handoff.tcl,VIEW=parasitics HANDOFF_DIR=$(HANDOFF_ECO)/jamuna_vsm)

$(HANDOFF_ECO)/jamuna_vsm/jamuna_vsm.%.sdc: $(ECO_HANDOFF_INPUTS) $(ECO_HANDOFF_SPEF) $(wildcard constraints/jamuna_vsm.*.sdc) \
    $(foreach corner,$(ABSTRACT_CORNERS),$(ABSTRACT)/vsm_partition_$(corner).lib)
	$(call eco_run,handoff/$*,flow/handoff.tcl,VIEW=constraints MODE=$* SDC=constraints/jamuna_vsm.$*.sdc \
	    HANDOFF_DIR=$(HANDOFF_ECO)/jamuna_vsm)

signoff-handoff-1.2: drop-maps-eco signoff-handoff
	$(MAKE) --no-print-directory handoff-1.2

handoff-1.2: $(foreach view,$(HANDOFF_ECO_VIEWS),$(HANDOFF_ECO)/$(firstword $(subst :, ,$(view))))
	python3 scripts/handoff_manifest.py --handoff $(HANDOFF_ECO) $(HANDOFF_ECO_VIEWS)

# router violations and slack of the changed top, in the form that the CI reads
$(ECO_LAYOUT)/check.txt: $(ECO_LAYOUT)/final.odb flow/check_route.py
	python3 flow/check_route.py jamuna_vsm_eco $(ECO_LAYOUT) > $@.new; status=$$?; cat $@.new; mv $@.new $@; \
	    test $$status -ne 2

# the masks that the change touches, and none of the frozen top metals (TopVia1 125, TopMetal1 126, TopVia2 133,
# TopMetal2 134)
ECO_FROZEN_LAYERS := 125/0 126/0 133/0 134/0

$(ECO_LAYOUT)/layers.txt: $(ECO_LAYOUT)/final.gds build/jamuna_vsm/final.gds scripts/changed_layers.py
	$(PYTHON_EXE) scripts/changed_layers.py build/jamuna_vsm/final.gds $(ECO_LAYOUT)/final.gds --top jamuna_vsm \
	    --frozen $(ECO_FROZEN_LAYERS) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	grep -E '^(changed|LAYERS)' $@

.PHONY: check-layers-eco ci-eco
check-layers-eco: $(ECO_LAYOUT)/layers.txt

# in CI: the patched model's self-test, design and testbench, and the change's stage on the top that CI lays out
ci-eco: $(ECO_DESIGN) $(ECO_LAYOUT)/check.txt equiv-layout-eco
	python3 $(ECO_SOURCE)/model/self_test.py
	signoff run signoff/jamuna_vsm_eco.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff_ci/jamuna_vsm_eco
	grep -q '^check_route jamuna_vsm_eco: 0 misses$$' $(ECO_LAYOUT)/check.txt

# the change's picture for the documents: the wiring it adds or removes, by layer, and the spare cells it uses
.PHONY: eco-picture
eco-picture: $(ECO_LAYOUT)/final.gds build/jamuna_vsm/final.gds scripts/eco_picture.py
	$(PYTHON_EXE) scripts/eco_picture.py build/jamuna_vsm/final.gds $(ECO_LAYOUT)/final.gds doc/eco_1_2.png \
	    --top jamuna_vsm --def $(ECO_LAYOUT)/final.def --changes $(ECO_LAYOUT)/reports/changes.txt

.PHONY: layout-partition layout-top abstract-partition check-floorplan layout-pictures layout-force \
        handoff handoff-partition handoff-top abstract-top \
        $(foreach stage,floorplan pdn scan place refine cts grt route finish eco eco-check,$(stage)-partition $(stage)-top)

LAYOUT_THREADS := 8
OPENROAD ?= openroad
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
PYTHON_EXE ?= python3

PARTITION_LAYOUT_NETLIST ?= build/vsm_partition/synth/synth.v
TOP_LAYOUT_NETLIST ?= build/jamuna_vsm/synth/synth.v
ABSTRACT := build/vsm_partition/abstract
ABSTRACT_CORNERS := slow typ fast

# early sign-off reads the placed layouts
PARTITION_EARLY := build/vsm_partition/place/vsm_partition.def
TOP_EARLY := build/jamuna_vsm/place/jamuna_vsm.def

layout-partition: build/vsm_partition/final.gds abstract-partition
layout-force:

# one eight-thread run at a time
.NOTPARALLEL: layout-partition layout-top abstract-partition abstract-top
layout-top: build/jamuna_vsm/final.gds

# content stamp of a stage's inputs: rewritten, and the stage redone, only when the md5 changes
define layout_stamp
	@mkdir -p $(@D)
	@md5sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run LEVEL,STAGE,SCRIPT,NETLIST,EXTRA ENVIRONMENT: one stage in one session, log and run time beside its database
define layout_run
	@test -n "$(PNR)" || { echo "PNR, the place-and-route command, is not set in tools/tools.mk"; exit 1; }
	@mkdir -p build/$(1)/$(2)
	@echo "layout: $(1) $(2)"
	@start=$$(date +%s); \
	env LEVEL=$(1) BUILD_DIR=build/$(1) FLOW_DIR=flow THREADS=$(LAYOUT_THREADS) NETLIST=$(4) \
	    SDC=constraints/$(1).func.sdc $(5) $(PNR) $(3) > build/$(1)/$(2)/run.log 2>&1 \
	    || { tail -n 20 build/$(1)/$(2)/run.log; exit 1; }; \
	echo "$$(( $$(date +%s) - start ))" > build/$(1)/$(2)/runtime_s
endef

# stage inputs shared by the stages from refinement on
BACK_END_SCRIPTS := flow/setup.tcl flow/back_end.tcl

# level LEVEL,SHORT,NETLIST,EXTRA INPUTS
define layout_level
floorplan-$(2): build/$(1)/floorplan/$(1).odb
pdn-$(2): build/$(1)/pdn/$(1).odb
scan-$(2): build/$(1)/scan/$(1).odb
place-$(2): build/$(1)/place/$(1).odb
refine-$(2): build/$(1)/refine/$(1).odb
cts-$(2): build/$(1)/cts/$(1).odb
grt-$(2): build/$(1)/grt/$(1).odb
route-$(2): build/$(1)/route/check.txt
finish-$(2): build/$(1)/finish/$(1).odb
eco-$(2): build/$(1)/final.odb
eco-check-$(2): build/$(1)/eco/check.txt

build/$(1)/floorplan/inputs.md5: $(3) $(4) layout-force
	$$(call layout_stamp,$(3) $(4) constraints/$(1).func.sdc constraints/$(1).common.sdc flow/setup.tcl \
	    flow/$(1)/settings.tcl flow/$(1)/floorplan.tcl flow/scan_swap.tcl flow/regions.tcl)

# the outline, then the module regions that guide global placement
build/$(1)/floorplan/$(1).odb: build/$(1)/floorplan/inputs.md5
	$$(call layout_run,$(1),floorplan,flow/$(1)/floorplan.tcl,$(3))
	$$(call layout_run,$(1),floorplan/regions,flow/regions.tcl,$(3))

build/$(1)/pdn/inputs.md5: build/$(1)/floorplan/$(1).odb layout-force
	$$(call layout_stamp,$$< constraints/$(1).func.sdc flow/setup.tcl flow/$(1)/settings.tcl flow/$(1)/pdn.tcl)

build/$(1)/pdn/$(1).odb: build/$(1)/pdn/inputs.md5
	$$(call layout_run,$(1),pdn,flow/$(1)/pdn.tcl,$(3))

build/$(1)/scan/inputs.md5: build/$(1)/pdn/$(1).odb layout-force
	$$(call layout_stamp,$$< constraints/$(1).func.sdc flow/setup.tcl flow/$(1)/settings.tcl flow/scan.tcl)

build/$(1)/scan/$(1).odb: build/$(1)/scan/inputs.md5
	$$(call layout_run,$(1),scan,flow/scan.tcl,$(3))

build/$(1)/place/inputs.md5: build/$(1)/scan/$(1).odb layout-force
	$$(call layout_stamp,$$< constraints/$(1).func.sdc flow/setup.tcl flow/$(1)/settings.tcl flow/place.tcl \
	    flow/ties.tcl flow/scan_reorder.tcl flow/spares.tcl)

build/$(1)/place/$(1).odb: build/$(1)/place/inputs.md5
	$$(call layout_run,$(1),place,flow/place.tcl,$(3))

build/$(1)/place/$(1).def: build/$(1)/place/$(1).odb ;

# back end: each stage reads the database of the one before, with every corner's libraries
$(1)_BACK_END_INPUTS = constraints/$(1).func.sdc constraints/$(1).common.sdc $(BACK_END_SCRIPTS) \
    flow/$(1)/settings.tcl $(4)

build/$(1)/refine/inputs.md5: build/$(1)/place/$(1).odb layout-force
	$$(call layout_stamp,$$< $$($(1)_BACK_END_INPUTS) flow/refine.tcl flow/sram_pins.tcl flow/ties.tcl flow/scan_reorder.tcl \
	    flow/scan_gate.tcl)

build/$(1)/refine/$(1).odb: build/$(1)/refine/inputs.md5
	$$(call layout_run,$(1),refine,flow/refine.tcl,$(3))

build/$(1)/cts/inputs.md5: build/$(1)/refine/$(1).odb layout-force
	$$(call layout_stamp,$$< $$($(1)_BACK_END_INPUTS) flow/cts.tcl flow/clock_channels.tcl flow/channel_trees.tcl)

build/$(1)/cts/$(1).odb: build/$(1)/cts/inputs.md5
	$$(call layout_run,$(1),cts,flow/cts.tcl,$(3))

build/$(1)/grt/inputs.md5: build/$(1)/cts/$(1).odb layout-force
	$$(call layout_stamp,$$< $$($(1)_BACK_END_INPUTS) flow/grt.tcl flow/block_antennas.tcl)

build/$(1)/grt/$(1).odb: build/$(1)/grt/inputs.md5
	$$(call layout_run,$(1),grt,flow/grt.tcl,$(3))

build/$(1)/route/inputs.md5: build/$(1)/grt/$(1).odb layout-force
	$$(call layout_stamp,$$< $$($(1)_BACK_END_INPUTS) flow/route.tcl flow/decap.tcl)

build/$(1)/route/$(1).odb: build/$(1)/route/inputs.md5
	$$(call layout_run,$(1),route,flow/route.tcl,$(3))

# router violations and slack after detailed routing, in the form that the CI reads
build/$(1)/route/check.txt: build/$(1)/route/$(1).odb flow/check_route.py
	python3 flow/check_route.py $(1) build/$(1)/route > $$@.new; status=$$$$?; cat $$@.new; mv $$@.new $$@; \
	    test $$$$status -ne 2

# the same, with the slack of the ECO stage, which repairs what routing left
build/$(1)/eco/check.txt: build/$(1)/final.odb build/$(1)/route/$(1).odb flow/check_route.py
	python3 flow/check_route.py $(1) build/$(1)/route build/$(1)/eco > $$@.new; status=$$$$?; cat $$@.new; \
	    mv $$@.new $$@; test $$$$status -ne 2

build/$(1)/finish/inputs.md5: build/$(1)/route/$(1).odb layout-force
	$$(call layout_stamp,$$< $$($(1)_BACK_END_INPUTS) flow/finish.tcl)

build/$(1)/finish/$(1).odb: build/$(1)/finish/inputs.md5
	$$(call layout_run,$(1),finish,flow/finish.tcl,$(3))

# ECO_PARASITICS_LEVEL may name a folder of sign-off's SPEF files of that level's final layout, one a corner
build/$(1)/eco/inputs.md5: build/$(1)/finish/$(1).odb layout-force
	$$(call layout_stamp,$$< $$($(1)_BACK_END_INPUTS) flow/eco.tcl flow/$(1)/eco_nets.tcl \
	    $$(wildcard $$(ECO_PARASITICS_$(1))/*.spef))

build/$(1)/final.odb: build/$(1)/eco/inputs.md5
	$$(call layout_run,$(1),eco,flow/eco.tcl,$(3),ECO_PARASITICS=$$(ECO_PARASITICS_$(1)))

build/$(1)/final.def: build/$(1)/final.odb ;
endef

$(eval $(call layout_level,vsm_partition,partition,$(PARTITION_LAYOUT_NETLIST),))
$(eval $(call layout_level,jamuna_vsm,top,$(TOP_LAYOUT_NETLIST),flow/jamuna_vsm/hold_allowance.sdc $(ABSTRACT)/vsm_partition.lef \
    $(foreach corner,$(ABSTRACT_CORNERS),$(ABSTRACT)/vsm_partition_$(corner).lib)))

# gds: the final DEF with the kit's cells and srams, and at the top the partition's own gds
KIT_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds \
    $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds
KIT_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef

# gds LEVEL,EXTRA LEF,EXTRA GDS
define layout_gds
	$(PYTHON_EXE) flow/gds.py --def build/$(1)/final.def --top $(1) --map $(PLATFORM_DIR)/sg13g2.map \
	    --lef $(KIT_LEF) $(2) --gds $(KIT_GDS) $(3) --out $@.new > build/$(1)/eco/gds.log 2>&1 \
	    || { cat build/$(1)/eco/gds.log; exit 1; }
	mv $@.new $@
endef

# by content, like the stages: a GDS holds the time it was written, and sign-off binds a partition's run to its
# GDS file, so a GDS is streamed again only when what it is made from changes
build/vsm_partition/gds.md5: build/vsm_partition/final.def layout-force
	$(call layout_stamp,build/vsm_partition/final.def flow/gds.py $(KIT_GDS) $(KIT_LEF))

build/vsm_partition/final.gds: build/vsm_partition/gds.md5
	$(call layout_gds,vsm_partition,,)

build/jamuna_vsm/gds.md5: build/jamuna_vsm/final.def build/vsm_partition/final.gds abstract-partition layout-force
	$(call layout_stamp,build/jamuna_vsm/final.def build/vsm_partition/final.gds $(ABSTRACT)/vsm_partition.lef \
	    flow/gds.py flow/pad_markers.py $(KIT_GDS) $(KIT_LEF))

# the spine taps' landing sites carry the kit's pillar-pad marker: they are pads for the chip's bumps, and wider
# than TopMetal2 may be without slits elsewhere (Slt.c.TM2)
build/jamuna_vsm/final.gds: build/jamuna_vsm/gds.md5
	$(call layout_gds,jamuna_vsm,$(ABSTRACT)/vsm_partition.lef,build/vsm_partition/final.gds)
	$(PYTHON_EXE) flow/pad_markers.py --def build/jamuna_vsm/final.def --gds $@ --top jamuna_vsm \
	    --nets VDD_MON VSS --size 50 --count 8 --out $@.new
	mv $@.new $@

# partition abstract: its LEF, and one timing view a session so that no corner leaks into another
abstract-partition: $(ABSTRACT)/vsm_partition.lef $(foreach corner,$(ABSTRACT_CORNERS),$(ABSTRACT)/vsm_partition_$(corner).lib)

$(ABSTRACT)/inputs.md5: build/vsm_partition/final.odb layout-force
	$(call layout_stamp,$< constraints/vsm_partition.func.sdc constraints/vsm_partition.common.sdc \
	    $(BACK_END_SCRIPTS) flow/vsm_partition/settings.tcl flow/abstract.tcl)

$(ABSTRACT)/vsm_partition.lef: $(ABSTRACT)/inputs.md5
	$(call layout_run,vsm_partition,abstract/lef,flow/abstract.tcl,$(PARTITION_LAYOUT_NETLIST),CORNER=lef)

$(ABSTRACT)/vsm_partition_%.lib: $(ABSTRACT)/inputs.md5
	$(call layout_run,vsm_partition,abstract/$*,flow/abstract.tcl,$(PARTITION_LAYOUT_NETLIST),CORNER=$*)

# the top's own abstract, for the chip: its LEF and one timing view a session, the partitions by their views
TOP_ABSTRACT := build/jamuna_vsm/abstract

abstract-top: $(TOP_ABSTRACT)/jamuna_vsm.lef $(foreach corner,$(ABSTRACT_CORNERS),$(TOP_ABSTRACT)/jamuna_vsm_$(corner).lib)

$(TOP_ABSTRACT)/inputs.md5: build/jamuna_vsm/final.odb abstract-partition layout-force
	$(call layout_stamp,$< constraints/jamuna_vsm.func.sdc constraints/jamuna_vsm.common.sdc \
	    $(BACK_END_SCRIPTS) flow/jamuna_vsm/settings.tcl flow/abstract.tcl \
	    $(foreach corner,$(ABSTRACT_CORNERS),$(ABSTRACT)/vsm_partition_$(corner).lib))

$(TOP_ABSTRACT)/jamuna_vsm.lef: $(TOP_ABSTRACT)/inputs.md5
	$(call layout_run,jamuna_vsm,abstract/lef,flow/abstract.tcl,$(TOP_LAYOUT_NETLIST),CORNER=lef)

$(TOP_ABSTRACT)/jamuna_vsm_%.lib: $(TOP_ABSTRACT)/inputs.md5
	$(call layout_run,jamuna_vsm,abstract/$*,flow/abstract.tcl,$(TOP_LAYOUT_NETLIST),CORNER=$*)

# floorplan and scan targets of the placed levels
# each report is written whatever it finds, and the target fails on any miss
FLOORPLAN_REPORTS := build/vsm_partition/place/check_floorplan.txt build/jamuna_vsm/place/check_floorplan.txt

define floorplan_report
build/$(1)/place/check_floorplan.txt: build/$(1)/place/$(1).odb scripts/check_floorplan.tcl
	-LEVEL=$(1) $(OPENROAD) -exit -no_splash -threads $(LAYOUT_THREADS) scripts/check_floorplan.tcl > $$@ 2>&1
	@grep -E '^(pass|MISS|corridor|check_floorplan)' $$@
endef
$(foreach level,vsm_partition jamuna_vsm,$(eval $(call floorplan_report,$(level))))

check-floorplan: $(FLOORPLAN_REPORTS)
	@for report in $^; do grep -q -E '^check_floorplan [a-z_]+: 0 misses$$' $$report || exit 1; done

# hand-off to chip integration: the views of both levels from their signed-off layouts, and a manifest that
# gives each file's size, sha256, source, layout runs and commit
HANDOFF := build/handoff

# the signed-off layout runs, which the manifest names; give others on the command line for other layouts
LAYOUT_RUN_vsm_partition := 69
LAYOUT_RUN_jamuna_vsm := 71

HANDOFF_MODES_vsm_partition := func shift
HANDOFF_MODES_jamuna_vsm := func monoff shift

# the drop maps in doc/, which make signoff draws from the sign-off runs of both levels and from ir-combined
IR_MAPS_vsm_partition := doc/ir_partition_vdd.png doc/ir_partition_vss.png
IR_MAPS_jamuna_vsm := doc/ir_top_vdd.png doc/ir_top_vdd_mon.png doc/ir_top_vss.png \
    doc/ir_combined_vdd.png doc/ir_combined_vdd_mon.png doc/ir_combined_vss.png
IR_MAPS_RUNS_vsm_partition := $(LAYOUT_RUN_vsm_partition):-
IR_MAPS_RUNS_jamuna_vsm := $(LAYOUT_RUN_vsm_partition):$(LAYOUT_RUN_jamuna_vsm)

define handoff_copy
	@mkdir -p $(@D)
	cp $< $@
endef

# views LEVEL,ABSTRACT FOLDER,RUNS,EXTRA INPUTS: each file as FILE:SOURCE:PARTITION RUN:TOP RUN, and its rule
define handoff_level
HANDOFF_VIEWS_$(1) := \
    $(1)/$(1).gds:build/$(1)/final.gds:$(3) \
    $(1)/$(1).lef:$(2)/$(1).lef:$(3) \
    $(foreach corner,$(ABSTRACT_CORNERS),$(1)/$(1)_$(corner).lib:$(2)/$(1)_$(corner).lib:$(3)) \
    $(1)/$(1).v:build/$(1)/final.odb:$(3) \
    $(1)/$(1)_supplies.v:build/$(1)/final.odb:$(3) \
    $(foreach corner,$(ABSTRACT_CORNERS),$(1)/$(1)_$(corner).spef:build/$(1)/final.odb:$(3)) \
    $(foreach mode,$(HANDOFF_MODES_$(1)),$(1)/$(1).$(mode).sdc:constraints/$(1).$(mode).sdc:$(3)) \
    $(foreach map,$(IR_MAPS_$(1)),$(1)/ir_maps/$(notdir $(map)):$(map):$(IR_MAPS_RUNS_$(1)))

$(1)_HANDOFF_INPUTS := build/$(1)/final.odb flow/handoff.tcl $(BACK_END_SCRIPTS) flow/$(1)/settings.tcl
$(1)_HANDOFF_SPEF := $(foreach corner,$(ABSTRACT_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef)

$(HANDOFF)/$(1)/$(1).gds: build/$(1)/final.gds
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1).lef: $(2)/$(1).lef
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1)_%.lib: $(2)/$(1)_%.lib
	$$(handoff_copy)

$(addprefix $(HANDOFF)/$(1)/ir_maps/,$(notdir $(IR_MAPS_$(1)))): $(HANDOFF)/$(1)/ir_maps/%: doc/%
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_supplies.v &: $$($(1)_HANDOFF_INPUTS)
	@mkdir -p $(HANDOFF)/$(1)
	$$(call layout_run,$(1),handoff/netlist,flow/handoff.tcl,,VIEW=netlist HANDOFF_DIR=$(HANDOFF)/$(1))

$$($(1)_HANDOFF_SPEF) &: $$($(1)_HANDOFF_INPUTS)
	@mkdir -p $(HANDOFF)/$(1)
	$$(call layout_run,$(1),handoff/parasitics,flow/handoff.tcl,,VIEW=parasitics HANDOFF_DIR=$(HANDOFF)/$(1))

$(HANDOFF)/$(1)/$(1).%.sdc: $$($(1)_HANDOFF_INPUTS) $$($(1)_HANDOFF_SPEF) $(wildcard constraints/$(1).*.sdc) $(4)
	$$(call layout_run,$(1),handoff/$$*,flow/handoff.tcl,,VIEW=constraints MODE=$$* SDC=constraints/$(1).$$*.sdc \
	    HANDOFF_DIR=$(HANDOFF)/$(1))
endef

$(eval $(call handoff_level,vsm_partition,$(ABSTRACT),$(LAYOUT_RUN_vsm_partition):-,))
$(eval $(call handoff_level,jamuna_vsm,$(TOP_ABSTRACT),$(LAYOUT_RUN_vsm_partition):$(LAYOUT_RUN_jamuna_vsm),\
    $(foreach corner,$(ABSTRACT_CORNERS),$(ABSTRACT)/vsm_partition_$(corner).lib)))

HANDOFF_VIEWS_jamuna_vsm += jamuna_vsm/jamuna_vsm.upf:upf/jamuna_vsm.upf:-:-

$(HANDOFF)/jamuna_vsm/jamuna_vsm.upf: upf/jamuna_vsm.upf
	$(handoff_copy)

handoff_files = $(foreach view,$(1),$(HANDOFF)/$(firstword $(subst :, ,$(view))))

handoff-partition: $(call handoff_files,$(HANDOFF_VIEWS_vsm_partition))
handoff-top: $(call handoff_files,$(HANDOFF_VIEWS_jamuna_vsm))

# The views hang on the layout rules, so make lays a level out again or streams its GDS again when the stage
# inputs have changed since its sign-off. Name the final files with -o to take them as they stand.
handoff: handoff-partition handoff-top
	python3 scripts/handoff_manifest.py --handoff $(HANDOFF) \
	    $(HANDOFF_VIEWS_vsm_partition) $(HANDOFF_VIEWS_jamuna_vsm)

# pictures of the final levels, for the documents: cells coloured by unit, in the order given, macros dark grey
PARTITION_PICTURE_UNITS := g_tap* u_replay* u_power_calc* u_ctrl* u_search* u_power/* u_read* u_mbist*
TOP_PICTURE_UNITS := u_scu* u_trk_intake* u_res_pipe* u_port* u_ring_bridge* u_alarm* u_reg_decode* u_smp_cdc* u_pwr_ctrl*

layout-pictures: build/vsm_partition/final.def build/jamuna_vsm/final.def scripts/picture.py
	$(PYTHON_EXE) scripts/picture.py --def build/vsm_partition/final.def --lef $(KIT_LEF) \
	    --units $(foreach unit,$(PARTITION_PICTURE_UNITS),'$(unit)') --width 320 --out doc/vsm_partition.png
	$(PYTHON_EXE) scripts/picture.py --def build/jamuna_vsm/final.def --lef $(KIT_LEF) $(ABSTRACT)/vsm_partition.lef \
	    --units $(foreach unit,$(TOP_PICTURE_UNITS),'$(unit)') --width 900 --out doc/jamuna_vsm.png

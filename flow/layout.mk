.PHONY: layout-partition layout-top abstract-partition check-floorplan layout-pictures layout-force \
        $(foreach stage,floorplan pdn scan place,$(stage)-partition $(stage)-top)

LAYOUT_THREADS := 8
OPENROAD ?= openroad
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

PARTITION_LAYOUT_NETLIST ?= build/vsm_partition/synth/synth.v
TOP_LAYOUT_NETLIST ?= build/jamuna_vsm/synth/synth.v
ABSTRACT := build/vsm_partition/abstract
ABSTRACT_CORNERS := slow typ fast

# early sign-off reads the placed layouts
PARTITION_EARLY := build/vsm_partition/place/vsm_partition.def
TOP_EARLY := build/jamuna_vsm/place/jamuna_vsm.def

layout-partition: build/vsm_partition/place/vsm_partition.odb abstract-partition
layout-force:

# one eight-thread run at a time
.NOTPARALLEL: layout-partition layout-top abstract-partition
layout-top: build/jamuna_vsm/place/jamuna_vsm.odb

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

# level LEVEL,SHORT,NETLIST,EXTRA INPUTS
define layout_level
floorplan-$(2): build/$(1)/floorplan/$(1).odb
pdn-$(2): build/$(1)/pdn/$(1).odb
scan-$(2): build/$(1)/scan/$(1).odb
place-$(2): build/$(1)/place/$(1).odb

build/$(1)/floorplan/inputs.md5: $(3) $(4) layout-force
	$$(call layout_stamp,$(3) $(4) constraints/$(1).func.sdc constraints/$(1).common.sdc flow/setup.tcl \
	    flow/$(1)/settings.tcl flow/$(1)/floorplan.tcl flow/scan_swap.tcl)

build/$(1)/floorplan/$(1).odb: build/$(1)/floorplan/inputs.md5
	$$(call layout_run,$(1),floorplan,flow/$(1)/floorplan.tcl,$(3))

build/$(1)/pdn/inputs.md5: build/$(1)/floorplan/$(1).odb layout-force
	$$(call layout_stamp,$$< constraints/$(1).func.sdc flow/setup.tcl flow/$(1)/settings.tcl flow/$(1)/pdn.tcl)

build/$(1)/pdn/$(1).odb: build/$(1)/pdn/inputs.md5
	$$(call layout_run,$(1),pdn,flow/$(1)/pdn.tcl,$(3))

build/$(1)/scan/inputs.md5: build/$(1)/pdn/$(1).odb layout-force
	$$(call layout_stamp,$$< constraints/$(1).func.sdc flow/setup.tcl flow/$(1)/settings.tcl flow/scan.tcl)

build/$(1)/scan/$(1).odb: build/$(1)/scan/inputs.md5
	$$(call layout_run,$(1),scan,flow/scan.tcl,$(3))

build/$(1)/place/inputs.md5: build/$(1)/scan/$(1).odb layout-force
	$$(call layout_stamp,$$< constraints/$(1).func.sdc flow/setup.tcl flow/$(1)/settings.tcl flow/place.tcl)

build/$(1)/place/$(1).odb: build/$(1)/place/inputs.md5
	$$(call layout_run,$(1),place,flow/place.tcl,$(3))

build/$(1)/place/$(1).def: build/$(1)/place/$(1).odb ;
endef

$(eval $(call layout_level,vsm_partition,partition,$(PARTITION_LAYOUT_NETLIST),))
$(eval $(call layout_level,jamuna_vsm,top,$(TOP_LAYOUT_NETLIST),$(ABSTRACT)/vsm_partition.lef $(ABSTRACT)/vsm_partition_slow.lib))

# partition abstract: its LEF, and one timing view a session so that no corner leaks into another
abstract-partition: $(ABSTRACT)/vsm_partition.lef $(foreach corner,$(ABSTRACT_CORNERS),$(ABSTRACT)/vsm_partition_$(corner).lib)

$(ABSTRACT)/inputs.md5: build/vsm_partition/place/vsm_partition.odb layout-force
	$(call layout_stamp,$< constraints/vsm_partition.func.sdc constraints/vsm_partition.common.sdc \
	    flow/setup.tcl flow/vsm_partition/settings.tcl flow/abstract.tcl)

$(ABSTRACT)/vsm_partition.lef: $(ABSTRACT)/inputs.md5
	$(call layout_run,vsm_partition,abstract/lef,flow/abstract.tcl,$(PARTITION_LAYOUT_NETLIST),CORNER=lef)

$(ABSTRACT)/vsm_partition_%.lib: $(ABSTRACT)/inputs.md5
	$(call layout_run,vsm_partition,abstract/$*,flow/abstract.tcl,$(PARTITION_LAYOUT_NETLIST),CORNER=$*)

# floorplan and scan targets of the placed levels
check-floorplan: build/vsm_partition/place/vsm_partition.odb build/jamuna_vsm/place/jamuna_vsm.odb
	@status=0; \
	for level in vsm_partition jamuna_vsm; do \
	    LEVEL=$$level $(OPENROAD) -exit -no_splash -threads $(LAYOUT_THREADS) scripts/check_floorplan.tcl \
	        > build/$$level/place/check_floorplan.txt 2>&1 || status=1; \
	    grep -E '^(pass|MISS|corridor|check_floorplan)' build/$$level/place/check_floorplan.txt; \
	done; \
	exit $$status

# pictures of the placed levels, for the documents
layout-pictures: build/vsm_partition/place/vsm_partition.odb build/jamuna_vsm/place/jamuna_vsm.odb
	DEF=build/vsm_partition/place/vsm_partition.def PNG=doc/vsm_partition_place.png WIDTH=320 \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash scripts/picture.tcl
	DEF=build/jamuna_vsm/place/jamuna_vsm.def PNG=doc/jamuna_vsm_place.png WIDTH=900 EXTRA_LEF=$(ABSTRACT)/vsm_partition.lef \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash scripts/picture.tcl

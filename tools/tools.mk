GATESYN := gatesyn
EQCHECK := eqcheck
PNR := laypnr -exit -no_splash
# options of the place-and-route tool's own, read by flow/back_end.tcl
export LAYOUT_HOOKS := tools/layout_hooks.tcl
SIMULATOR := poppy sim --threads 2 --build-threads 2
# activity of one window: file, start and end in ps, which the idle power check fills in
SIMULATOR_ACTIVITY := --activity @FILE@ --activity-from @FROM@ -timeout @TO@
SYNTH_THREADS := 4
# the certificate checker runs beside the search, so three threads keep a run within four cores
EQUIV_THREADS := 3

# synthesize OUT,TOP,FILES,SDC,RESETS,PARAMETERS,BLACKBOXES
define synthesize
	rm -rf $(1)/stages $(1)/synth.v $(1)/counts.txt
	$(GATESYN) tools/synth.tcl out $(1) top $(2) files $(3) sdc $(4) resets "$(5)" \
	    parameters "$(6)" blackboxes "$(7)" liberty "$(SLOW_LIBERTY)" lef "$(LEF)" \
	    threads $(SYNTH_THREADS) > $(1)/synth.log 2>&1 || { tail -n 20 $(1)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(1)/synth.log
	cat $(1)/counts.txt
endef

# reference OUT,TOP,FILES,PARAMETERS,BLACKBOXES,REMOVED OUTPUTS
define reference
	$(GATESYN) ref --top $(2) $(addprefix --lib ,$(SLOW_LIBERTY)) $(addprefix --blackbox ,$(5)) \
	    $(addprefix -G ,$(4)) $(addprefix --remove-port ,$(6)) --findings $(1)/ref.findings -o $(1)/ref.v \
	    -f $(3) > $(1)/ref.log 2>&1 || { tail -n 20 $(1)/ref.log; exit 1; }
endef

# layout_netlist DATABASE,NETLIST
define layout_netlist
	DATABASE=$(1) NETLIST=$(2) $(PNR) scripts/scan_shift/write_netlist.tcl > $(2).log 2>&1 \
	    || { tail -n 20 $(2).log; exit 1; }
endef

# equivalence LEVEL,FOLDER,TOP,NETLIST,STAGES,CLOCKS,OPTIONS: paths below build/LEVEL, the working folder
define equivalence
	sed -e 's|@FOLDER@|$(2)|g' -e 's|@TOP@|$(3)|' -e 's|@NETLIST@|$(4)|' \
	    $(if $(5),-e 's|@STAGES@|$(5)|',-e '/@STAGES@/d') \
	    -e "s|@LIBERTY@|$(foreach lib,$(SLOW_LIBERTY),'$(lib)',)|" -e 's|,]|]|' \
	    -e "s|@CLOCKS@|$(foreach clock,$(6),'$(clock)',)|" -e 's|,]|]|' \
	    -e 's|@THREADS@|$(EQUIV_THREADS)|' tools/equiv.yaml.in > build/$(1)/$(2)/job.yaml
	printf '%s\n' $(7) >> build/$(1)/$(2)/job.yaml
	cd "$$(realpath build/$(1))" && $(EQCHECK) --config $(2)/job.yaml > $(2)/result.txt 2>&1; \
	    status=$$?; tail -n 5 $(2)/result.txt; exit $$status
endef

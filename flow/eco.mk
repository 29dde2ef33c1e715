# release 1.2: a metal-only change on the frozen top of release 1.1
# The RTL, bench and model changes are patches in eco/, applied in order to a copy under build/eco/source, so the
# tree itself still builds release 1.1. build/eco/design.json is the copy's design.json with the copied paths.
ECO := build/eco
ECO_SOURCE := $(ECO)/source
ECO_DESIGN := $(ECO)/design.json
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

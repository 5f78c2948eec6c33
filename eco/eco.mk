# METAL-ONLY ECO
# A change is one unified diff on rtl, model, tb and tests, named with ECO_PATCH, and the table of its new and
# changed registers, named with ECO_REGISTERS (eco/README.rst). eco-source copies the trees into ECO_SOURCE
# and applies the patch there; the rest of this file maps the patched copy's changed cones onto the base's
# spare cells and routes them below M5 with every other wire held.
ECO_DIR       ?= build/eco
ECO_PATCH     ?=
ECO_REGISTERS ?=
ECO_TREES     := rtl model tb tests
ECO_SOURCE    := $(ECO_DIR)/source
ECO_APPLIED   := $(ECO_SOURCE)/applied

.PHONY: eco-source FORCE

eco-source: $(ECO_APPLIED)

# The copy is made again on every call. The patch must apply with no fuzz and no offset, since the
# sources it was written against are frozen.
$(ECO_APPLIED): FORCE
	@test -n "$(ECO_PATCH)" -a -f "$(ECO_PATCH)" || { echo "eco-source FAIL: name the change with ECO_PATCH=FILE"; exit 1; }
	@test -n "$(ECO_REGISTERS)" -a -f "$(ECO_REGISTERS)" || \
	    { echo "eco-source FAIL: name its registers with ECO_REGISTERS=FILE"; exit 1; }
	@mkdir -p $(ECO_DIR)
	@rm -rf $(ECO_SOURCE) $(ECO_SOURCE).new
	@mkdir -p $(ECO_SOURCE).new
	@cp -r $(ECO_TREES) $(ECO_SOURCE).new/
	@patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE).new \
	    -i $(abspath $(ECO_PATCH)) > $(ECO_DIR)/patch.log 2>&1 \
	    || { cat $(ECO_DIR)/patch.log; echo "eco-source FAIL: $(ECO_PATCH) does not apply to the frozen sources"; exit 1; }
	@if grep -qiE 'offset|fuzz|reject|reversed|ignor|garbage|malformed|skip' $(ECO_DIR)/patch.log; then \
	    cat $(ECO_DIR)/patch.log; echo "eco-source FAIL: $(ECO_PATCH) applies only in part or with offsets"; exit 1; \
	fi
	@mv $(ECO_SOURCE).new $(ECO_SOURCE)
	@sha256sum $(ECO_PATCH) > $@
	@echo "eco-source: $(ECO_PATCH) changes $$(grep -c '^patching file' $(ECO_DIR)/patch.log) files in $(ECO_SOURCE)"

# LAYOUT ECO
# The patched RTL is synthesized on its own, its changed registers' cones are mapped onto the spare
# cells of the frozen layout, and only the changed nets are routed, below M5, with every other wire
# held. The base is the frozen layout's final stage, which make rebuilds when it is missing.
ECO_BASE_DIR   ?= build/layout/9_final
ECO_SPARES     ?= $(dir $(ECO_BASE_DIR))3_place/spares.tsv
ECO_SYNTH      := $(ECO_DIR)/synth
ECO_MAP        := $(ECO_DIR)/map
ECO_LAYOUT     := $(ECO_DIR)/layout
ECO_EQUIV      := $(ECO_DIR)/equiv
ECO_THREADS    ?= 4
ECO_LAYERS     ?= M2-M4
ECO_ROUTE_SEED ?= 0
# Spares that the mapping leaves out, where the router found no clean way into their pins.
ECO_AVOID      ?=
ECO_NETLIST    := $(ECO_LAYOUT)/fqv_slice.v
ECO_STD_LIBS    = $(filter-out %fakeram_256x128.lib %fakeram7_256x32.lib %fakeram7_64x256.lib,$(LAYOUT_LIBS))

.PHONY: eco-netlist eco-map eco-layout eco-gds eco-layer-diff eco-equiv

eco-netlist: $(ECO_SYNTH)/fqv_slice.v
eco-map: $(ECO_MAP)/edits.tsv
eco-layout: $(ECO_LAYOUT)/fqv_slice.odb
eco-gds: $(ECO_LAYOUT)/fqv_slice.gds
eco-layer-diff: $(ECO_LAYOUT)/layer_diff.tsv
eco-equiv: $(ECO_EQUIV)/equivalent

# The copy of the sources is made again on every call, so synthesis follows the sums of its files.
$(ECO_DIR)/rtl.sha256: $(ECO_APPLIED)
	@sha256sum $(ECO_SOURCE)/rtl/*.sv $(SDC_FUNC) tools/synth.tcl tools/tools.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYNTH)/fqv_slice.v: $(ECO_DIR)/rtl.sha256
	rm -rf $(ECO_SYNTH)
	mkdir -p $(ECO_SYNTH)
	sed 's|^rtl/|$(ECO_SOURCE)/rtl/|' rtl/files.f > $(ECO_SYNTH)/files.txt
	$(call SYNTH_RUN,$(ECO_SYNTH)/files.txt,$(SDC_FUNC),$(PLATFORM_DIR),$(ECO_SYNTH)) > $(ECO_SYNTH)/synth.log 2>&1 \
		|| { tail -20 $(ECO_SYNTH)/synth.log; rm -f $@; exit 1; }
	cat $(ECO_SYNTH)/cell_counts.txt

$(ECO_MAP)/edits.tsv: $(ECO_SYNTH)/fqv_slice.v $(ECO_BASE_DIR)/fqv_slice.odb $(ECO_SPARES) $(ECO_REGISTERS) \
    eco/eco_map.py eco/netlist.py
	@mkdir -p $(ECO_MAP)
	python3 eco/eco_map.py --new $(ECO_SYNTH)/fqv_slice.v --base $(ECO_BASE_DIR)/fqv_slice.v \
	    --def $(ECO_BASE_DIR)/fqv_slice.def --spares $(ECO_SPARES) --registers $(ECO_REGISTERS) \
	    --lib $(ECO_STD_LIBS) --avoid $(ECO_AVOID) --out $(ECO_MAP) > $(ECO_MAP)/map.out 2>&1 \
	    || { cat $(ECO_MAP)/map.out; rm -f $@; exit 1; }
	cat $(ECO_MAP)/map.out

# Connections first, on the frozen database. The changed nets are then routed in a session of their
# own, read from the DEF, and their wiring is put back into the patched DEF.
$(ECO_LAYOUT)/patched.def: $(ECO_MAP)/edits.tsv $(ECO_BASE_DIR)/fqv_slice.odb eco/eco_layout.tcl
	@mkdir -p $(ECO_LAYOUT)
	STAGE_DIR=$(ECO_LAYOUT) ECO_BASE_DB=$(ECO_BASE_DIR)/fqv_slice.odb ECO_EDITS=$(ECO_MAP)/edits.tsv \
	    $(PNR) $(PNR_FLAGS) eco/eco_layout.tcl > $(ECO_LAYOUT)/connect.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT)/connect.log; rm -f $@; exit 1; }
	grep '^eco:' $(ECO_LAYOUT)/connect.log

$(ECO_LAYOUT)/scratch.def: $(ECO_LAYOUT)/patched.def eco/eco_route.tcl
	$(LAYOUT_ENV) STAGE_DIR=$(ECO_LAYOUT) ECO_THREADS=$(ECO_THREADS) ECO_LAYERS=$(ECO_LAYERS) \
	    ECO_ROUTE_SEED=$(ECO_ROUTE_SEED) $(PNR) $(PNR_FLAGS) eco/eco_route.tcl > $(ECO_LAYOUT)/route.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT)/route.log; rm -f $@; exit 1; }
	grep '^eco route:' $(ECO_LAYOUT)/route.log
	@test ! -s $(ECO_LAYOUT)/route_drc.rpt || { echo "eco route: violations left, see $(ECO_LAYOUT)/route_drc.rpt"; \
	    rm -f $@; exit 1; }

$(ECO_LAYOUT)/fqv_slice.def: $(ECO_LAYOUT)/scratch.def eco/splice_routes.py
	python3 eco/splice_routes.py --patched $(ECO_LAYOUT)/patched.def --routed $(ECO_LAYOUT)/scratch.def \
	    --nets $(ECO_LAYOUT)/changed_nets.tsv --out $@

# The database, netlist and checks of the whole layout, and the timing of the changed paths on
# extracted wires. The constraints are the design's own, whose queries take in the new registers.
$(ECO_LAYOUT)/fqv_slice.odb: $(ECO_LAYOUT)/fqv_slice.def eco/eco_final.tcl
	$(LAYOUT_ENV) STAGE_DIR=$(ECO_LAYOUT) ECO_THREADS=$(ECO_THREADS) SDC_FILE=$(SDC_FUNC) \
	    $(PNR) $(PNR_FLAGS) eco/eco_final.tcl > $(ECO_LAYOUT)/final.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT)/final.log; rm -f $@; exit 1; }
	@grep -E '^worst slack|^tns|check_drc:' $(ECO_LAYOUT)/final.log
	@column -t $(ECO_LAYOUT)/changed_paths.tsv
	@awk -F'\t' 'NR > 1 && (($$2 != "-" && $$2 < 0) || ($$3 != "-" && $$3 < 0)) { bad++ } \
	    END { if (bad) { print "eco-layout FAIL: " bad " changed nets on failing paths"; exit 1 } }' \
	    $(ECO_LAYOUT)/changed_paths.tsv || { rm -f $@; exit 1; }
	@grep -q 'check_drc: 0 violations' $(ECO_LAYOUT)/final.log \
	    || { echo "eco-layout FAIL: design rule violations, see $(ECO_LAYOUT)/drc.rpt"; rm -f $@; exit 1; }

$(ECO_NETLIST): $(ECO_LAYOUT)/fqv_slice.odb ;

$(ECO_LAYOUT)/fqv_slice.gds: $(ECO_LAYOUT)/fqv_slice.odb scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py --def $(ECO_LAYOUT)/fqv_slice.def --top fqv_slice \
	    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --map $(PLATFORM_DIR)/KLayout/asap7.map \
	    --lef $(abspath $(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS) $(LAYOUT_MACRO_LEFS)) \
	    --gds $(wildcard $(PLATFORM_DIR)/gds/*.gds) --empty 'fakeram*' --out $@.new \
	    > $(ECO_LAYOUT)/stream.log 2>&1 || { tail -20 $(ECO_LAYOUT)/stream.log; rm -f $@.new; exit 1; }
	mv $@.new $@

# Every layer of the DEF and the GDS against the base: M5 to M7 and V4 to V6 must not change.
$(ECO_LAYOUT)/layer_diff.tsv: $(ECO_LAYOUT)/fqv_slice.gds $(ECO_BASE_DIR)/fqv_slice.gds eco/layer_diff.py
	$(PYTHON_EXE) eco/layer_diff.py --def-base $(ECO_BASE_DIR)/fqv_slice.def --def-eco $(ECO_LAYOUT)/fqv_slice.def \
	    --gds-base $(ECO_BASE_DIR)/fqv_slice.gds --gds-eco $(ECO_LAYOUT)/fqv_slice.gds \
	    --map $(PLATFORM_DIR)/KLayout/asap7.map --out $@.new || { rm -f $@.new; exit 1; }
	mv $@.new $@

# The routed ECO netlist against the patched RTL, with scan_en held at 0.
$(ECO_EQUIV)/equivalent: $(ECO_NETLIST) $(ECO_SYNTH)/fqv_slice.v tools/equiv.tcl
	rm -f $@
	$(call EQUIV_RUN,$(ECO_NETLIST),$(ECO_SYNTH)/files.txt,$(ECO_SYNTH)/stages,$(PLATFORM_DIR),$(ECO_EQUIV)) \
		> $(ECO_EQUIV).log 2>&1 || { tail -20 $(ECO_EQUIV).log; rm -f $@; exit 1; }
	cat $@

# CHANGED PATHS AGAINST THE BASE
# The base, timed with its own final SPEF, through the nets that the ECO changed, beside the ECO's own table.
ECO_PATHS := $(ECO_DIR)/paths

.PHONY: eco-paths
eco-paths: $(ECO_PATHS)/compare.tsv

$(ECO_PATHS)/base_paths.tsv: $(ECO_LAYOUT)/fqv_slice.odb eco/base_paths.tcl eco/path_table.tcl
	@mkdir -p $(ECO_PATHS)
	$(LAYOUT_ENV) STAGE_DIR=$(ECO_PATHS) ECO_THREADS=$(ECO_THREADS) SDC_FILE=$(SDC_FUNC) \
	    ECO_BASE_DB=$(ECO_BASE_DIR)/fqv_slice.odb ECO_BASE_SPEF=$(ECO_BASE_DIR)/fqv_slice.spef \
	    ECO_NETS=$(ECO_LAYOUT)/changed_nets.tsv $(PNR) $(PNR_FLAGS) eco/base_paths.tcl > $(ECO_PATHS)/base.log 2>&1 \
	    || { tail -20 $(ECO_PATHS)/base.log; rm -f $@; exit 1; }

$(ECO_PATHS)/compare.tsv: $(ECO_PATHS)/base_paths.tsv $(ECO_LAYOUT)/fqv_slice.odb
	@awk -F'\t' -v OFS='\t' 'FNR == 1 { next } FNR == NR { setup[$$1] = $$2; hold[$$1] = $$3; next } \
	    !($$1 in setup) { print "eco-paths FAIL: " $$1 " is not in the base table" > "/dev/stderr"; bad = 1 } \
	    { print $$1, setup[$$1], $$2, hold[$$1], $$3, $$4, $$5 } END { exit bad }' \
	    $(ECO_PATHS)/base_paths.tsv $(ECO_LAYOUT)/changed_paths.tsv > $@.body || { rm -f $@.body; exit 1; }
	@printf 'net\tbase_setup_ss_ps\teco_setup_ss_ps\tbase_hold_ff_ps\teco_hold_ff_ps\tsetup_endpoint\thold_endpoint\n' \
	    | cat - $@.body > $@ && rm $@.body
	@column -t -s "$$(printf '\t')" $@

# CHECKS OF THE CHECKS
# The frozen netlist must fail the simulation against the patched netlist, and a copy of the ECO DEF
# with one M5 wire moved must fail the layer comparison.
ECO_LAYOUT_SELFTEST := $(ECO_DIR)/layout_selftest

.PHONY: eco-layout-selftest
eco-layout-selftest: $(ECO_MAP)/edits.tsv $(ECO_LAYOUT)/fqv_slice.odb
	@rm -rf $(ECO_LAYOUT_SELFTEST) && mkdir -p $(ECO_LAYOUT_SELFTEST)
	@if python3 eco/eco_map.py --new $(ECO_SYNTH)/fqv_slice.v --base $(ECO_BASE_DIR)/fqv_slice.v \
	    --def $(ECO_BASE_DIR)/fqv_slice.def --spares $(ECO_SPARES) --registers $(ECO_REGISTERS) \
	    --lib $(ECO_STD_LIBS) --out $(ECO_LAYOUT_SELFTEST)/map --verify $(ECO_BASE_DIR)/fqv_slice.v \
	    > $(ECO_LAYOUT_SELFTEST)/frozen_netlist.log 2>&1; then \
	    echo "eco-layout-selftest FAIL: the frozen netlist passed the simulation check"; exit 1; fi
	@grep -E 'columns, [1-9][0-9]* differ' $(ECO_LAYOUT_SELFTEST)/frozen_netlist.log \
	    || { echo "eco-layout-selftest FAIL: the simulation check stopped before comparing"; exit 1; }
	@awk '/^NETS / { nets = 1 } /^END NETS/ { nets = 0 } \
	    nets && !moved && / M5 \( [0-9]+ / { sub(/ M5 \( /, " M5 ( 1"); moved = 1 } { print }' \
	    $(ECO_LAYOUT)/fqv_slice.def > $(ECO_LAYOUT_SELFTEST)/moved.def
	@if python3 eco/layer_diff.py --def-base $(ECO_BASE_DIR)/fqv_slice.def --def-eco $(ECO_LAYOUT_SELFTEST)/moved.def \
	    --out $(ECO_LAYOUT_SELFTEST)/moved.tsv > $(ECO_LAYOUT_SELFTEST)/moved.log 2>&1; then \
	    echo "eco-layout-selftest FAIL: a moved M5 wire passed the layer check"; exit 1; fi
	@grep -E '^DEF  M5 |^layer_diff FAIL' $(ECO_LAYOUT_SELFTEST)/moved.log
	@grep -q '^layer_diff FAIL: 1 frozen layers differ' $(ECO_LAYOUT_SELFTEST)/moved.log \
	    || { echo "eco-layout-selftest FAIL: the layer check stopped for another reason"; exit 1; }
	@echo "eco-layout-selftest PASS: both bad inputs failed"

# SIGN-OFF INPUTS
# The ECO's sign-off configuration reads a design description of the patched copy: its RTL, bench and model,
# with the runs in ECO_BENCH_ADD (plusargs, separated by ';') added to the bench list, which holds at most 12
# runs. Further directed tests run in eco-bench-gates. The chains file takes the names of the spare
# registers that the ECO took into use.
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_CHAINS := $(ECO_LAYOUT)/fqv_slice.chains

define ECO_DESIGN_WRITE
import json, sys
source, out = sys.argv[1], sys.argv[2]
tests = [words.strip() for words in sys.argv[3].split(";") if words.strip()]
design = json.load(open("design.json"))
def moved(path):
    if not path.startswith(("rtl/", "tb/", "model/")):
        raise SystemExit("eco-design: no rule for " + path)
    return source + "/" + path
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
runs = design["bench"]["plusargs"]
runs += [words for words in tests if words not in runs]
json.dump(design, open(out, "w"), indent=2)
print("eco-design: %d sources, %d bench runs" % (len(design["files"]), len(runs)))
endef
export ECO_DESIGN_WRITE

.PHONY: eco-design eco-chains eco-signoff-inputs
eco-design: $(ECO_DESIGN)
eco-chains: $(ECO_CHAINS)

$(ECO_DESIGN): design.json $(ECO_APPLIED)
	@python3 -c "$$ECO_DESIGN_WRITE" $(ECO_SOURCE) $@.new \
	    "$(ECO_BENCH_ADD)"
	@for file in $$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(*d["files"], *d["bench"]["files"], d["model"])' $@.new); do \
	    test -f $$file || { echo "eco-design FAIL: $$file is missing"; rm -f $@.new; exit 1; }; done
	@mv $@.new $@

$(ECO_CHAINS): $(dir $(ECO_SPARES))fqv_slice.chains $(ECO_MAP)/edits.tsv
	@awk -F'\t' 'FNR == NR { if ($$1 == "rename") name[$$2] = $$4; next } \
	    FNR > 1 && ($$6 in name) { $$6 = name[$$6]; renamed++ } { print } \
	    END { print "eco-chains: " renamed + 0 " registers renamed" > "/dev/stderr" }' OFS='\t' \
	    $(ECO_MAP)/edits.tsv $< > $@.new
	@test "$$(awk -F'\t' '$$1 == "rename"' $(ECO_MAP)/edits.tsv | sort -u | wc -l)" -gt 0 || \
	    { echo "eco-chains FAIL: no renames in $(ECO_MAP)/edits.tsv"; rm -f $@.new; exit 1; }
	@cp $(dir $(ECO_SPARES))fqv_slice.lockups $(@:.chains=.lockups)
	@mv $@.new $@

eco-signoff-inputs: $(ECO_LAYOUT)/fqv_slice.gds $(ECO_LAYOUT)/layer_diff.tsv $(ECO_EQUIV)/equivalent $(ECO_DESIGN) \
    $(ECO_CHAINS)

# GATE-LEVEL RUNS
# The directed tests of the change, ECO_TESTS (plusargs +test=NAME, or ECO_WORDS_NAME), run here on the
# routed ECO netlist, and those in ECO_GATE_BASE_TESTS on the base netlist, where each must fail as it fails
# on the frozen RTL.
ECO_BENCH_ADD       ?=
ECO_TESTS           ?=
ECO_GATE_BASE_TESTS ?=
ECO_GATES := $(abspath $(ECO_DIR))/gates

.PHONY: eco-bench-gates
$(ECO_GATES)/%/files.f:
	@mkdir -p $(@D)
	@$(SCAN_VT_MAP) $(if $(filter eco,$*),$(ECO_NETLIST),$(ECO_BASE_DIR)/fqv_slice.v) > $(@D)/fqv_slice.v
	@if grep -qE '_ASAP7_75t_(L|SL)\b' $(@D)/fqv_slice.v; then echo "eco-bench-gates FAIL: cells left unmapped"; exit 1; fi
	@echo $(@D)/fqv_slice.v > $@

# One run of the patched bench per test on the netlist in BENCH_RTL, from inside the copy for its cases.
ECO_GATE_NETLIST ?= eco
ECO_GATE_RUNS ?= $(ECO_TESTS)
.PHONY: eco-gate-runs
eco-gate-runs:
	@$(foreach test,$(ECO_GATE_RUNS),( cd $(ECO_SOURCE) && $(call BENCH_SIM_RUN,$(ECO_GATES)/$(ECO_GATE_NETLIST).$(test).log,\
	    fqv_slice_tb,tb/fqv_slice_tb.sv,$(or $(ECO_WORDS_$(test)),+test=$(test))) ); \
	    echo $$? > $(ECO_GATES)/$(ECO_GATE_NETLIST).$(test).status;)

eco-bench-gates: $(ECO_APPLIED) $(ECO_NETLIST)
	@test -n "$(ECO_TESTS)" || { echo "eco-bench-gates FAIL: no directed tests in ECO_TESTS"; exit 1; }
	@rm -rf $(ECO_GATES)
	@$(MAKE) --no-print-directory $(ECO_GATES)/eco/files.f $(ECO_GATES)/base/files.f
	@$(MAKE) --no-print-directory eco-gate-runs ECO_GATE_NETLIST=eco BENCH_RTL=$(ECO_GATES)/eco \
	    BENCH_CELLS="$(SCAN_CELLS)" BENCH_MACROS="tb/macros/*.v" BENCH_THREADS=4
	@$(MAKE) --no-print-directory eco-gate-runs ECO_GATE_NETLIST=base BENCH_RTL=$(ECO_GATES)/base \
	    ECO_GATE_RUNS="$(ECO_GATE_BASE_TESTS)" BENCH_CELLS="$(SCAN_CELLS)" BENCH_MACROS="tb/macros/*.v" BENCH_THREADS=4
	@failed=0; \
	for test in $(ECO_TESTS); do \
	    ( $(call BENCH_JUDGE,$$test on the ECO netlist,$(ECO_GATES)/eco.$$test.log,$(ECO_GATES)/eco.$$test.status) ) \
	        || failed=$$((failed + 1)); \
	done; \
	for test in $(ECO_GATE_BASE_TESTS); do \
	    log=$(ECO_GATES)/base.$$test.log; \
	    if grep -q '^BENCH FAIL' $$log; then \
	        echo "$$test on the base netlist: caught, $$(grep -m1 '^BENCH FAIL' $$log | sed 's/^BENCH FAIL cycle [0-9]* time [0-9]*: //')"; \
	    else \
	        echo "$$test on the base netlist: no bench failure, see $$log"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	test $$failed -eq 0 || { echo "eco-bench-gates FAIL: $$failed runs"; exit 1; }; \
	echo "eco-bench-gates PASS"

# HAND-OFF VIEWS
# The views, their checks, the timing report and the pin order of the ECO's layout, in a folder of their own.
ECO_VIEWS_DIR ?= build/views_eco

.PHONY: eco-handoff
eco-handoff: eco-signoff-inputs
	$(MAKE) views timing-report pin-order VIEWS_FINAL=$(ECO_LAYOUT) VIEWS_CHAINS=$(ECO_CHAINS) VIEWS_DIR=$(ECO_VIEWS_DIR)

# PICTURE
# The changed nets and the spares taken, in the part of the strip that holds them.
ECO_IMAGE_AREA ?= 290 0 380 120.42

.PHONY: eco-image
eco-image: $(ECO_LAYOUT)/fqv_slice_eco.png

$(ECO_LAYOUT)/fqv_slice_eco.png: $(ECO_LAYOUT)/fqv_slice.def $(ECO_MAP)/spares_used.tsv eco/eco_image.tcl
	$(LAYOUT_ENV) DEF_FILE=$(ECO_LAYOUT)/fqv_slice.def ECO_NETS=$(ECO_LAYOUT)/changed_nets.tsv \
	    ECO_SPARES=$(ECO_MAP)/spares_used.tsv IMAGE_AREA="$(ECO_IMAGE_AREA)" IMAGE_FILE=$@ \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui eco/eco_image.tcl > $(ECO_LAYOUT)/image.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT)/image.log; rm -f $@; exit 1; }
	@grep '^eco image' $(ECO_LAYOUT)/image.log

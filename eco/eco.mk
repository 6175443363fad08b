# RELEASE 1.2
# Release 1.2 is a metal-only change of release 1.1's final databases. These rules are not part of
# the build: the sources now carry the RATE word fix, so the patches no longer apply. They run at
# the commit that the README names, with this file included from the Makefile there.
# The RATE word fix is made on a patched copy of the sources.
ECO = build/eco
ECO_SRC ?= $(ECO)/src
ECO_PATCHES ?= eco/rate_rtl.patch eco/rate_bench.patch eco/rate_model.patch
ECO_BENCH_PATCHES = eco/rate_bench.patch eco/rate_model.patch
ECO_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
ECO_SYNTH = $(FLOW_WORK)/results/ihp-sg13g2/margam_aemb/eco_synth
ECO_CORES ?= 4

.PHONY: eco-copy eco-vectors eco-copy-bad eco-synth eco-bench-bad

# PATCHED COPY
# A hunk that does not apply exactly fails the copy.
eco-copy:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --fuzz=0 --forward --no-backup-if-mismatch -s -d $(ECO_SRC) -i $(CURDIR)/$$patch \
	    || { echo "FAIL eco_copy: $$patch does not apply"; exit 1; }; \
	done
	python3 eco/copy_design.py $(ECO_SRC) > $(ECO_SRC)/design.json
	$(ECO_MAKE) eco-vectors ECO_SRC=$(ECO_SRC)

# The vectors that the patches carry must be what the patched model writes.
eco-vectors:
	rm -rf $(ECO_SRC).carried
	cp -r $(ECO_SRC)/tests/cases $(ECO_SRC).carried
	timeout 300 python3 $(ECO_SRC)/model/make_cases.py
	@if diff -r $(ECO_SRC).carried $(ECO_SRC)/tests/cases > $(ECO_SRC).vectors.diff; then \
	  echo "PASS eco_vectors: the patched model writes the vectors that the patches carry"; \
	else \
	  head -20 $(ECO_SRC).vectors.diff; \
	  echo "FAIL eco_vectors: the patched model writes other vectors than the patches carry in" \
	    $$(diff -rq $(ECO_SRC).carried $(ECO_SRC)/tests/cases | sed 's|^Files .*/\([^/ ]*\) and .*|\1|; s|^Only in .*: ||'); \
	  exit 1; \
	fi

# The copy carries release 1.1's control packet vectors, which the patched model must reject.
eco-copy-bad:
	@mkdir -p $(ECO)/bad
	$(ECO_MAKE) eco-copy ECO_SRC=$(ECO)/bad/vectors > $(ECO)/bad/eco-copy.log 2>&1 \
	  || { cat $(ECO)/bad/eco-copy.log; echo "the bad copy was not made"; exit 1; }
	cp tests/cases/st299_control_packets.hex $(ECO)/bad/vectors/tests/cases/
	@if $(ECO_MAKE) eco-vectors ECO_SRC=$(ECO)/bad/vectors > $(ECO)/bad/eco-vectors.log 2>&1; then \
	  cat $(ECO)/bad/eco-vectors.log; echo "eco-vectors passed a damaged input"; exit 1; \
	fi; \
	grep "^FAIL" $(ECO)/bad/eco-vectors.log; \
	if grep -q "^FAIL eco_vectors: .* st299_control_packets.hex$$" $(ECO)/bad/eco-vectors.log; then \
	  echo "eco-vectors failed on the damaged input, as it must"; \
	else \
	  cat $(ECO)/bad/eco-vectors.log; echo "eco-vectors failed without reporting the control packet vectors"; exit 1; \
	fi

# RESYNTHESIS
# The patched RTL goes through the frozen synthesis script as far as the netlist, which the
# ECO's equivalence check compares with the final netlist. Neither scan nor floorplan runs.
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))

eco-synth: RESULTS = $(ECO_SYNTH)
eco-synth: eco-copy
	$(call stage,synth,none,$(ECO_SRC)/design.json $(ECO_RTL) $(CONSTRAINTS) \
	  flow/scripts/synth.tcl,1_2_yosys.v,do-yosys-canonicalize do-yosys FLOW_VARIANT=eco_synth \
	  DESIGN_JSON=$(CURDIR)/$(ECO_SRC)/design.json NUM_CORES=$(ECO_CORES))
	@words=$$(grep -c '^ *sg13g2_[a-z0-9_]*df[a-z0-9_]* .u_builder[0-3]\.u_control\.word\[' $(ECO_SYNTH)/1_2_yosys.v); \
	for builder in 0 1 2 3; do \
	  grep -q "u_builder$$builder\.u_control\.word\[7\]" $(ECO_SYNTH)/1_2_yosys.v \
	    || { echo "FAIL eco_synth: no control word register in builder $$builder"; exit 1; }; \
	done; \
	echo "eco_synth: $$words control word flops in the four builders"

# The patched bench on release 1.1's RTL must fail on the RATE word of the control packets.
ECO_UNPATCHED = $(ECO)/unpatched

eco-bench-bad:
	$(ECO_MAKE) eco-copy ECO_SRC=$(ECO_UNPATCHED) ECO_PATCHES="$(ECO_BENCH_PATCHES)"
	@command="signoff run eco/margam_a_eco.toml -D copy=$(ECO_UNPATCHED) --only design,bench --out build/signoff/eco_bench_bad"; \
	echo "$$command"; \
	if $$command > $(ECO)/unpatched_bench.log 2>&1; then \
	  cat $(ECO)/unpatched_bench.log; echo "the patched bench passed release 1.1's RTL"; exit 1; \
	fi; \
	{ echo "$$command"; grep "^\(FAIL\|SIGNOFF\)" $(ECO)/unpatched_bench.log; echo "workload run:"; \
	  grep -h "ERROR link [0-3] line [0-9]*: group [1-4] control packet \(RATE\|checksum\) word" \
	  build/signoff/eco_bench_bad/bench/run.test=workload*.log; } > $(ECO)/unpatched_rtl.log; \
	cat $(ECO)/unpatched_rtl.log; \
	if grep -q "RATE word is 0x101, expected 0x211" $(ECO)/unpatched_rtl.log; then \
	  echo "the patched bench failed on release 1.1's RTL, as it must"; \
	else \
	  cat $(ECO)/unpatched_bench.log; echo "the patched bench failed without reporting the RATE word"; exit 1; \
	fi

# doc/images/routed_eco_REV.png: the patch nets' wiring on the ECO database (scripts/eco_picture.tcl),
# cut to 32 colours like the other pictures.
.PHONY: eco-picture
eco-picture:
	@mkdir -p doc/images build/pictures
	MARGAM_ODB=$(ECO_RESULTS)/6_final.odb MARGAM_NETS=$(ECO_WORK)/edit.nets MARGAM_PNG=build/pictures/routed_eco_$(REVISION).png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/eco_picture.tcl
	convert build/pictures/routed_eco_$(REVISION).png -colors 32 doc/images/routed_eco_$(REVISION).png

# ECO LAYOUT
# The patch of eco/rate_word.tcl goes onto the rebuilt release 1.1 database, which must first
# equal release 1.1's views. Only the patch nets are routed: in a scratch database read from the
# patched DEF every other net is made special with its wiring, and the patch nets' new wiring is
# then encoded into the patched database. The flow's final report and GDS steps run on it as the
# variant REVISION_eco.
ECO_VARIANT = $(REVISION)_eco
ECO_WORK = build/eco_work/$(REVISION)
ECO_THREADS ?= 8
ECO_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/,RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  RM_IHPSG13_2P_256x32_c2_bm_bist.lef)
eco-layout_INPUTS = $(CONSTRAINTS) eco/rate_word.tcl flow/scripts/eco_patch.tcl flow/scripts/eco_route.py flow/scripts/eco_route_pass.tcl \
  flow/scripts/fastroute.tcl flow/scripts/eco_splice.py flow/scripts/eco_splice.tcl

.PHONY: eco-base eco-layout eco-layout-run signoff-eco eco-views

# The base is compared with release 1.1's views before anything is built on it.
eco-base: final
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory check-base

eco-layout: eco-base
	@mkdir -p $(ECO_RESULTS) $(ECO_WORK)
	@hash=$$( (cat $(RESULTS)/final.inputs; sha1sum $(eco-layout_INPUTS)) | sha1sum | cut -c1-40); \
	if [ -f $(ECO_RESULTS)/6_final.gds ] && [ "$$hash" = "$$(cat $(ECO_RESULTS)/eco.inputs 2>/dev/null)" ]; then \
	  echo "eco-layout: inputs unchanged, $(ECO_RESULTS)/6_final.gds kept"; \
	else \
	  rm -f $(ECO_RESULTS)/eco.inputs && $(MAKE) --no-print-directory eco-layout-run && echo $$hash > $(ECO_RESULTS)/eco.inputs; \
	fi

eco-layout-run:
	rm -f $(ECO_WORK)/* $(ECO_RESULTS)/*
	MARGAM_BASE_ODB=$(RESULTS)/6_final.odb MARGAM_PATCH=eco/rate_word.tcl MARGAM_EDIT=$(ECO_WORK)/edit \
	  $(OPENROAD) flow/scripts/eco_patch.tcl 2>&1 | tee $(ECO_WORK)/patch.log
	MARGAM_EDIT=$(ECO_WORK)/edit MARGAM_ROUTED=$(ECO_WORK)/routed.def MARGAM_LEFS="$(ECO_LEFS)" \
	  MARGAM_BASE_ODB=$(RESULTS)/6_final.odb MARGAM_BASE_DEF=$(RESULTS)/6_final.def MARGAM_THREADS=$(ECO_THREADS) MARGAM_SCRIPTS=$(CURDIR)/flow/scripts \
	  openroad -python -no_init -exit flow/scripts/eco_route.py > $(ECO_WORK)/route.log 2>&1 \
	  || { tail -20 $(ECO_WORK)/route.log; exit 1; }
	grep "held nets\|^violations" $(ECO_WORK)/route.log
	@if [ ! -f $(ECO_WORK)/routed.def.violations ] || grep -q "violation type" $(ECO_WORK)/routed.def.violations; then \
	  cat $(ECO_WORK)/routed.def.violations; echo "FAIL eco-layout: the patch nets route with violations"; exit 1; \
	fi
	python3 flow/scripts/eco_splice.py $(ECO_WORK)/routed.def $(ECO_WORK)/edit.nets $(ECO_WORK)/wires.txt
	MARGAM_EDIT=$(ECO_WORK)/edit MARGAM_WIRES=$(ECO_WORK)/wires.txt MARGAM_ODB_OUT=$(ECO_RESULTS)/6_1_fill.odb \
	  $(OPENROAD) flow/scripts/eco_splice.tcl
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# Views of the ECO database, for the chip.
eco-views: eco-layout
	$(MAKE) --no-print-directory write-views RESULTS=$(ECO_RESULTS) VIEWS=build/views/$(ECO_VARIANT) \
	  VIEWS_WORK=build/views_work/$(ECO_VARIANT)

# Slack of every path through the patch, with the ECO views' parasitics: each mode at each corner
# in a session of its own. A report for the record, not a check.
.PHONY: eco-paths
eco-paths: eco-views
	@mkdir -p build/eco_paths
	for corner in slow fast; do for mode in func shift; do \
	  MARGAM_ODB=$(ECO_RESULTS)/6_final.odb MARGAM_CORNER=$$corner MARGAM_PATCH=eco/rate_word.tcl \
	    MARGAM_SDC=build/views/$(ECO_VARIANT)/margam_aemb_$$mode.sdc MARGAM_SPEF=build/views/$(ECO_VARIANT)/margam_aemb_$$corner.spef \
	    $(OPENROAD) scripts/eco_paths.tcl > build/eco_paths/$(REVISION)_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 build/eco_paths/$(REVISION)_$${mode}_$$corner.log; exit 1; }; \
	  grep "^design" build/eco_paths/$(REVISION)_$${mode}_$$corner.log | sed "s/^/$$mode $$corner: /"; \
	done; done

# Every own check runs on the ECO database as well, with the spares of the patch in use, and
# then the ECO checks against the base and between the revisions.
signoff-eco: eco-layout eco-synth
	@status=0; \
	$(MAKE) --no-print-directory eco-views || status=1; \
	signoff run eco/margam_$(REVISION)_eco.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks RESULTS=$(ECO_RESULTS) CHECKS_WORK=build/checks/$(ECO_VARIANT) \
	  CHECK_USED_SPARES=eco/rate_word.tcl FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb || status=1; \
	$(MAKE) --no-print-directory check-masks || status=1; \
	if [ "$(REVISION)" = b ]; then $(MAKE) --no-print-directory check-patch || status=1; fi; \
	exit $$status

# ECO CHECKS
# Release 1.2 patches release 1.1's final databases in metal alone. check-base holds a rebuilt
# base to release 1.1's views before the ECO starts. The ECO checks compare each revision's base
# and ECO layouts and the two revisions' patches. The spares in use are the spare_* words of the
# ECO script.
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/margam_aemb/$(REVISION)_eco
ECO_SCRIPT ?= eco/rate_word.tcl
ECO_CHECKS = check-masks check-patch

.PHONY: check-base check-base-bad base-reference $(ECO_CHECKS) $(addsuffix -bad,$(ECO_CHECKS))

# BASE AGAINST RELEASE 1.1
# The reference holds release 1.1's manifest with the masked sums of its GDS and SPEF, written by
# make base-reference from the released views.
BASE_VIEWS ?= $(VIEWS)
BASE_REFERENCE = eco/release_1_1_$(REVISION).manifest

check-base:
	timeout 600 python3 scripts/checks/base_compare.py $(BASE_REFERENCE) $(BASE_VIEWS)

base-reference:
	test -n "$(RELEASE_VIEWS)"
	python3 scripts/checks/base_compare.py reference $(RELEASE_VIEWS) $(BASE_REFERENCE)

$(CHECKS_WORK)/bad/base_views/margam_aemb.gds: $(BASE_VIEWS)/margam_aemb.gds tests/cases/bad_base.py
	@mkdir -p $(@D)
	python3 tests/cases/bad_base.py $(BASE_VIEWS) $(@D)

check-base-bad: $(CHECKS_WORK)/bad/base_views/margam_aemb.gds
	$(call expect_failure,check-base,BASE_VIEWS=$(<D),^FAIL base: .* 1 of [0-9]+ views differ \(margam_aemb.gds\))

# MASKS
# Every layer below Metal1 equal by XOR and every cell in its place, in the GDS. Then, in the DEF,
# the wiring of every net outside the patch, clock nets included. Patch nets are those on a pin
# of a spare in use, and those whose pins the ECO changed.
BASE_GDS ?= $(RESULTS)/6_final.gds
BASE_DEF ?= $(RESULTS)/6_final.def
ECO_GDS ?= $(ECO_RESULTS)/6_final.gds
ECO_DEF ?= $(ECO_RESULTS)/6_final.def
KIT_LAYERS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

check-masks:
	@status=0; \
	timeout 1800 $(CHECK_PYTHON) scripts/checks/mask_compare.py $(BASE_GDS) $(ECO_GDS) $(KIT_LAYERS) 4 || status=1; \
	timeout 900 python3 scripts/checks/wire_compare.py $(BASE_DEF) $(ECO_DEF) $(ECO_SCRIPT) || status=1; \
	exit $$status

$(CHECKS_WORK)/bad/masks_%.gds: $(BASE_GDS) tests/cases/bad_masks.py
	@mkdir -p $(@D)
	$(CHECK_PYTHON) tests/cases/bad_masks.py $< $@ $*

$(CHECKS_WORK)/bad/wires.def: $(BASE_DEF) tests/cases/bad_wires.py
	@mkdir -p $(@D)
	python3 tests/cases/bad_wires.py $< $@

check-masks-bad: $(CHECKS_WORK)/bad/masks_poly.gds $(CHECKS_WORK)/bad/masks_moved.gds $(CHECKS_WORK)/bad/wires.def
	$(call expect_failure,check-masks,ECO_GDS=$< ECO_DEF=$(BASE_DEF),^FAIL masks: GatPoly.drawing 5/0 differs$$)
	$(call expect_failure,check-masks,ECO_GDS=$(word 2,$^) ECO_DEF=$(BASE_DEF),^FAIL masks: .*1 of [0-9]+ cell placements moved)
	$(call expect_failure,check-masks,ECO_GDS=$(BASE_GDS) ECO_DEF=$(word 3,$^),^FAIL wires: 1 of [0-9]+ nets outside the patch)

# PATCH OF REVISION B
# Revision B's final netlist must carry revision A's patch: the same spares, each pin on the same
# functional net.
PATCH_A ?= $(FLOW_WORK)/results/ihp-sg13g2/margam_aemb/a_eco/6_final.v
PATCH_B ?= $(FLOW_WORK)/results/ihp-sg13g2/margam_aemb/b_eco/6_final.v
KIT_LEFS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/,RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  RM_IHPSG13_2P_256x32_c2_bm_bist.lef)

check-patch:
	timeout 600 tclsh scripts/checks/patch_compare.tcl $(PATCH_A) $(PATCH_B) $(ECO_SCRIPT) $(KIT_LEFS)

$(CHECKS_WORK)/bad/patch_b.v: $(PATCH_B) $(ECO_SCRIPT) tests/cases/bad_patch.py
	@mkdir -p $(@D)
	python3 tests/cases/bad_patch.py $(PATCH_B) $(ECO_SCRIPT) $@

check-patch-bad: $(CHECKS_WORK)/bad/patch_b.v
	$(call expect_failure,check-patch,PATCH_B=$<,^FAIL patch: [0-9]+ differences)

REVISION ?= a
FLOW_WORK = build/flow
RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/margam_aemb/$(REVISION)
A_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/margam_aemb/a
LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/margam_aemb/$(REVISION)
VIEWS = build/views/$(REVISION)
SIGNOFF_CONFIG = signoff/margam_$(REVISION).toml
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_WORK) REVISION=$(REVISION)
OPENROAD = openroad -no_init -exit -threads 4
CI_CHECKS ?= lock,design,bench,mutants,coverage
# make signoff SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=

rparen = )
RTL = $(if $(wildcard design.json),$(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])'))
CONSTRAINTS = flow/config.mk flow/constraints/margam_func.sdc flow/constraints/margam_shift.sdc

.PHONY: all synth floorplan place cts grt route eco final views write-views ci-flow bench signoff drc-extra ci \
  check-floorplan check-floorplan-bad placed-timing placed-timing-bad clock-report congestion pictures unit-cells \
  model clean

all: final

# STAGES
# Each stage's inputs, besides the stage before it.
ifeq ($(REVISION),b)
synth_INPUTS = $(RESULTS)/1_2_yosys.v $(CONSTRAINTS)
else
synth_INPUTS = design.json $(RTL) $(CONSTRAINTS) flow/scripts/synth.tcl flow/scripts/synth_report.tcl \
  flow/scripts/scan_replace.tcl
endif
floorplan_INPUTS = $(CONSTRAINTS) flow/scripts/spares.tcl flow/scripts/floorplan.tcl flow/scripts/make_tracks.tcl \
  flow/scripts/fastroute.tcl flow/scripts/pdn.tcl flow/scripts/check_supplies.tcl
place_INPUTS = $(CONSTRAINTS) flow/scripts/global_place.tcl flow/scripts/spares.tcl flow/scripts/scan_stitch.tcl \
  flow/scripts/scan_ports.tcl flow/scripts/place_repair.tcl
cts_INPUTS = $(CONSTRAINTS) flow/scripts/spares.tcl flow/scripts/cts_prepare.tcl flow/scripts/cts_repair.tcl
grt_INPUTS = $(CONSTRAINTS) flow/scripts/fastroute.tcl flow/scripts/global_route_repair.tcl \
  flow/scripts/electrical_repair.tcl
route_INPUTS = $(CONSTRAINTS)
eco_INPUTS = $(CONSTRAINTS) flow/scripts/eco.tcl flow/scripts/scan_ports.tcl flow/scripts/electrical_repair.tcl \
  flow/scripts/antenna_diodes.tcl flow/scripts/extract.tcl
final_INPUTS = $(CONSTRAINTS)
STAGES = synth floorplan place cts grt route eco final

# A stage runs again only when the content of its inputs changes. Each stage keeps the hash of
# its own inputs and of the stage before it beside its results, and compares it before running.
define stage
	@mkdir -p $(RESULTS)
	@hash=$$( (cat $(RESULTS)/$(2).inputs 2>/dev/null; sha1sum $(3)) | sha1sum | cut -c1-40); \
	if [ -f $(RESULTS)/$(4) ] && [ "$$hash" = "$$(cat $(RESULTS)/$(1).inputs 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, $(RESULTS)/$(4) kept"; \
	else \
	  rm -f $(RESULTS)/$(1).inputs && $(ORFS) $(5) && echo $$hash > $(RESULTS)/$(1).inputs; \
	fi
endef

# Prints the hash that each stage would compute from this checkout against the one kept in the
# work area, and fails on the first difference. A work area is reused for a release only where
# every stage is equal.
check-stages:
	@prev=""; \
	for stage in $(STAGES); do \
	  case $$stage in $(foreach s,$(STAGES),$(s)$(rparen) files="$($(s)_INPUTS)";;) esac; \
	  hash=$$( ( [ -z "$$prev" ] || echo $$prev; sha1sum $$files) | sha1sum | cut -c1-40); \
	  kept=$$(cat $(RESULTS)/$$stage.inputs 2>/dev/null); \
	  if [ "$$hash" != "$$kept" ]; then echo "$$stage: $$hash differs from the work area's $${kept:-(none)}"; exit 1; fi; \
	  echo "$$stage: $$hash equal"; \
	  prev=$$hash; \
	done

ifeq ($(REVISION),b)
# Revision B starts from the scan netlist of revision A, taken from A's global placement after
# the chains were stitched. Neither synthesis nor scan insertion runs again.
synth:
	$(MAKE) --no-print-directory REVISION=a place
	@mkdir -p $(RESULTS)
	MARGAM_ODB=$(A_RESULTS)/3_3_place_gp.odb MARGAM_NETLIST=$(RESULTS)/1_2_yosys.v \
	  $(OPENROAD) scripts/checks/write_netlist.tcl
	cp $(A_RESULTS)/1_2_yosys.sdc $(RESULTS)/1_2_yosys.sdc
	$(call stage,synth,none,$(synth_INPUTS),1_synth.odb,do-1_synth)
else
synth:
	$(call stage,synth,none,$(synth_INPUTS),1_synth.odb,do-yosys-canonicalize do-yosys do-1_synth run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/scan_replace.tcl RUN_LOG_NAME_STEM=1_3_scan_replace)
endif

floorplan: synth
	$(call stage,floorplan,synth,$(floorplan_INPUTS),2_floorplan.odb,do-floorplan)

place: floorplan
	$(call stage,place,floorplan,$(place_INPUTS),3_place.odb,do-place)

cts: place
	$(call stage,cts,place,$(cts_INPUTS),4_cts.odb,do-cts)

grt: cts
	$(call stage,grt,cts,$(grt_INPUTS),5_1_grt.odb,do-grt)

route: grt
	$(call stage,route,grt,$(route_INPUTS),5_3_fillcell.odb,do-5_2_route do-5_3_fillcell)

# The ECO reads the routed database with extracted parasitics, repairs what is left and writes
# 5_route.odb, which the flow's final stage reads.
eco: route
	$(call stage,eco,route,$(eco_INPUTS),5_route.odb, \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco)

final: eco
	$(call stage,final,eco,$(final_INPUTS),6_final.gds,do-finish do-gds)

# VIEWS
# The hand-off netlist keeps the antenna diodes, so that it names every instance of the SPEF. The
# kit's extraction rules are nominal only, so the SPEF of each RC corner scales the nominal
# capacitance as sign-off does: 1.12 for maximum RC with the slow Liberty, 0.88 for minimum RC
# with the fast one. Each mode's SDC is the flow's, read with that netlist and both corners'
# parasitics and written out by OpenSTA with every port budget as a number, then given the
# reason of each exception. The Liberty and LEF views come from functional mode. The GDS header
# dates and the SPEF's *DATE are fixed, so that two builds of one database give equal SHA-256 sums.
VIEWS_WORK = build/views_work/$(REVISION)
VIEW_MODES = func shift
VIEW_CORNERS = slow fast
VIEW_SPEF_DATE = *DATE "00:00:00 Saturday January 1, 2000"

views: final
	$(MAKE) --no-print-directory write-views

write-views:
	@mkdir -p $(VIEWS) $(VIEWS_WORK)
	rm -f $(VIEWS)/* $(VIEWS_WORK)/*
	python3 scripts/views/gds_dates.py $(RESULTS)/6_final.gds $(VIEWS)/margam_aemb.gds
	MARGAM_ODB=$(RESULTS)/6_final.odb MARGAM_NETLIST=$(VIEWS)/margam_aemb.v $(OPENROAD) scripts/views/netlist.tcl
	MARGAM_ODB=$(RESULTS)/6_final.odb MARGAM_SPEF=$(VIEWS_WORK)/nominal.spef \
	  TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(OPENROAD) flow/scripts/extract.tcl
	grep -q '^\*C_UNIT 1 PF' $(VIEWS_WORK)/nominal.spef
	test $$(grep -c '^\*DATE ' $(VIEWS_WORK)/nominal.spef) -eq 1
	sed -e 's/^\*C_UNIT 1 PF/*C_UNIT 1.12 PF/' -e 's/^\*DATE .*/$(VIEW_SPEF_DATE)/' $(VIEWS_WORK)/nominal.spef \
	  > $(VIEWS)/margam_aemb_slow.spef
	sed -e 's/^\*C_UNIT 1 PF/*C_UNIT 0.88 PF/' -e 's/^\*DATE .*/$(VIEW_SPEF_DATE)/' $(VIEWS_WORK)/nominal.spef \
	  > $(VIEWS)/margam_aemb_fast.spef
	rm $(VIEWS_WORK)/nominal.spef
	for mode in $(VIEW_MODES); do \
	  MARGAM_NETLIST=$(VIEWS)/margam_aemb.v MARGAM_SPEF_SLOW=$(VIEWS)/margam_aemb_slow.spef \
	    MARGAM_SPEF_FAST=$(VIEWS)/margam_aemb_fast.spef MARGAM_MODE=$$mode MARGAM_SDC_OUT=$(VIEWS_WORK)/$$mode.sdc \
	    timeout 1800 sta -no_init -exit scripts/views/sdc.tcl > $(VIEWS_WORK)/sdc_$$mode.log 2>&1 && \
	  python3 scripts/views/annotate.py $$mode $(VIEWS_WORK)/$$mode.sdc $(VIEWS)/margam_aemb_$$mode.sdc $(REVISION) || \
	  { tail -20 $(VIEWS_WORK)/sdc_$$mode.log; exit 1; }; \
	done
	grep -v '^set_driving_cell' $(VIEWS)/margam_aemb_func.sdc > $(VIEWS_WORK)/func_undriven.sdc
	for corner in $(VIEW_CORNERS); do \
	  MARGAM_CORNER=$$corner MARGAM_ODB=$(RESULTS)/6_final.odb MARGAM_SPEF=$(VIEWS)/margam_aemb_$$corner.spef \
	    MARGAM_SDC=$(VIEWS_WORK)/func_undriven.sdc MARGAM_LIB=$(VIEWS)/margam_aemb_$$corner.lib \
	    MARGAM_LEF=$(VIEWS_WORK)/margam_aemb_$$corner.lef \
	    $(OPENROAD) scripts/views/abstract.tcl || exit 1; \
	done
	cp $(VIEWS_WORK)/margam_aemb_slow.lef $(VIEWS)/margam_aemb.lef
	MARGAM_ODB=$(RESULTS)/6_final.odb MARGAM_PINS=$(VIEWS)/margam_aemb.pins \
	  $(OPENROAD) scripts/checks/pin_list.tcl
	$(MAKE) --no-print-directory check-views
	cd $(VIEWS) && for file in margam_aemb*; do \
	  echo "$$(sha256sum $$file | cut -d' ' -f1) $$(stat -c %s $$file) $$file"; \
	done > manifest.txt
	cat $(VIEWS)/manifest.txt

# Each mode's SDC is read into a fresh OpenSTA session with the hand-off netlist, one Liberty
# corner and the SPEF of its RC corner. An object that matches nothing, an unconstrained endpoint
# or a setup or hold violation fails.
VIEW_DIR ?= $(VIEWS)
VIEW_SDC_DIR ?= $(VIEW_DIR)
VIEW_CHECK_LOGS ?= $(VIEWS_WORK)

check-views:
	@mkdir -p $(VIEW_CHECK_LOGS)
	@pids=""; \
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    MARGAM_CORNER=$$corner MARGAM_MODE=$$mode MARGAM_NETLIST=$(VIEW_DIR)/margam_aemb.v \
	      MARGAM_SPEF=$(VIEW_DIR)/margam_aemb_$$corner.spef MARGAM_SDC=$(VIEW_SDC_DIR)/margam_aemb_$$mode.sdc \
	      timeout 1800 sta -no_init -exit scripts/views/check.tcl > $(VIEW_CHECK_LOGS)/check_$${mode}_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	done; \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    grep -E "^(PASS|FAIL) views_sdc" $(VIEW_CHECK_LOGS)/check_$${mode}_$$corner.log || \
	      { tail -5 $(VIEW_CHECK_LOGS)/check_$${mode}_$$corner.log; echo "FAIL views_sdc $$mode $$corner: no verdict"; failed=1; }; \
	  done; \
	done; \
	exit $$failed

# CHECKS
# FINAL=1 judges a final database, where revision A's utilization has a lower bound too.
check-floorplan:
	MARGAM_ODB=$(or $(ODB),$(RESULTS)/3_place.odb) REVISION=$(REVISION) MARGAM_FINAL=$(FINAL) \
	  $(OPENROAD) scripts/check_floorplan.tcl

# Placed timing must be within 5% of each period at the slow corner. The second target asks for
# a positive slack of 10% of the period, which the placed design does not have, so that the check
# is seen to fail.
placed-timing:
	MARGAM_ODB=$(or $(ODB),$(RESULTS)/3_place.odb) MARGAM_BAR_PERCENT=$(or $(BAR),5) \
	  $(OPENROAD) scripts/placed_timing.tcl

placed-timing-bad:
	@if $(MAKE) --no-print-directory placed-timing BAR=-10; then \
	  echo "a bar of +10% passed the check"; exit 1; \
	else \
	  echo "a bar of +10% failed the check, as it must"; \
	fi

# The lead of the SRAM clock pins fails the slow session outside 0.8 to 1.2 ns.
clock-report:
	for corner in slow fast; do \
	  MARGAM_ODB=$(or $(ODB),$(RESULTS)/4_cts.odb) MARGAM_CORNER=$$corner \
	    MARGAM_REPORT=$(RESULTS)/clocks_$$corner.txt $(OPENROAD) scripts/clock_report.tcl || exit 1; \
	done

congestion:
	MARGAM_ODB=$(RESULTS)/5_1_grt.odb MARGAM_REPORT=$(RESULTS)/congestion.txt \
	  $(OPENROAD) scripts/congestion_report.tcl

# The damaged copy must fail, which shows that the check can fail.
check-floorplan-bad: place
	@mkdir -p build/cases
	MARGAM_ODB=$(RESULTS)/3_place.odb MARGAM_DAMAGED=build/cases/bad_floorplan.odb \
	  $(OPENROAD) tests/cases/bad_floorplan.tcl
	@if $(MAKE) --no-print-directory check-floorplan ODB=build/cases/bad_floorplan.odb; then \
	  echo "bad floorplan passed the check"; exit 1; \
	else \
	  echo "bad floorplan failed the check, as it must"; \
	fi

ci-flow: place
	@! grep -H "WARNING STA-.*\(not found\|no valid objects\|not a valid\)" $(LOGS)/1_synth.log $(LOGS)/2_1_floorplan.log
	@grep -q "All shapes on net VDD are connected" $(LOGS)/2_4_floorplan_pdn.log
	@grep -q "All shapes on net VSS are connected" $(LOGS)/2_4_floorplan_pdn.log

bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench

# BENCH AT OTHER STAGING DEPTHS
# The sign-off bench runs the design at its own staging depth. Each other depth that the plan
# accepts is benched on a copy of the sources whose package sets it, with every run. Any failed
# copy or run fails the target once all depths have run. DEPTH_SOURCE names another tree to copy.
BENCH_DEPTHS ?= 2 3
DEPTH_SOURCE ?= .
DEPTH_WORK = build/depths
DEPTH_CORES ?= 3

.PHONY: bench-depths depth-copy

bench-depths:
	@failed=""; \
	for depth in $(BENCH_DEPTHS); do \
	  echo "== staging depth $$depth"; \
	  if $(MAKE) --no-print-directory depth-copy DEPTH=$$depth && \
	    signoff run signoff/margam_depth.toml -D copy=$(DEPTH_WORK)/$$depth --only design,bench \
	      -j $(DEPTH_CORES) --out build/signoff/depth_$$depth; then :; else failed="$$failed $$depth"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL bench_depths: staging depth$$failed"; exit 1; fi; \
	echo "PASS bench_depths: staging depth $(BENCH_DEPTHS)"

depth-copy:
	rm -rf $(DEPTH_WORK)/$(DEPTH)
	mkdir -p $(DEPTH_WORK)/$(DEPTH)/tests
	cp -r $(DEPTH_SOURCE)/rtl $(DEPTH_SOURCE)/tb $(DEPTH_SOURCE)/model $(DEPTH_WORK)/$(DEPTH)/
	cp -r $(DEPTH_SOURCE)/tests/cases $(DEPTH_WORK)/$(DEPTH)/tests/
	sed -i 's/^\( *localparam int STAGING_DEPTH = \)[0-9]*;/\1$(DEPTH);/' $(DEPTH_WORK)/$(DEPTH)/rtl/margam_pkg.sv
	@grep -q '^ *localparam int STAGING_DEPTH = $(DEPTH);' $(DEPTH_WORK)/$(DEPTH)/rtl/margam_pkg.sv \
	  || { echo "FAIL depth_copy: STAGING_DEPTH not set to $(DEPTH) in the package copy"; exit 1; }
	python3 scripts/depth_design.py $(DEPTH_WORK)/$(DEPTH) > $(DEPTH_WORK)/$(DEPTH)/design.json

# Sign-off runs every check even after a failure, and fails at the end if any did. It reads the
# final database, not the views, so a fault in the views does not stop it.
signoff: final
	@status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	signoff run $(SIGNOFF_CONFIG) -D results=$(RESULTS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# DRC with the kit's extra rule sets, which the sign-off configurations leave out (see their
# [decks] section), on the GDS of the current results. It takes several hours. The configuration
# is the sign-off one without that section, written under build/ and named as the original. It
# runs on one core by default, so that it can go on beside the flow.
DRC_EXTRA_CORES ?= 1

drc-extra:
	@mkdir -p build/drc_extra
	sed '/^\[decks\]/,/^$$/d' $(SIGNOFF_CONFIG) > build/drc_extra/margam_$(REVISION).toml
	! grep -q extra_rules build/drc_extra/margam_$(REVISION).toml
	signoff run build/drc_extra/margam_$(REVISION).toml -D results=$(RESULTS) --only drc \
	  -j $(DRC_EXTRA_CORES) --out build/signoff/drc_extra_$(REVISION)

# The RTL checks run beside the flow, since neither needs the other, and each signoff run writes
# to a folder of its own.
ci:
	@mkdir -p build/ci
	@signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/ci/function > build/ci/function.log 2>&1 & \
	function_pid=$$!; \
	passed=0; failed=0; \
	for step in "$(MAKE) --no-print-directory ci-flow" \
	            "signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb --out build/ci/early" \
	            "$(MAKE) --no-print-directory check-floorplan" \
	            "$(MAKE) --no-print-directory placed-timing"; do \
	  echo "== $$step"; \
	  if $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "== signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS)"; \
	if wait $$function_pid; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	cat build/ci/function.log; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# PICTURES
# doc/images/placed.png and routed.png are drawn from revision A's placed and final database,
# and routed_b.png from revision B's final one, by the OpenROAD renderer, which needs no display
# with QT_QPA_PLATFORM=offscreen. The renders are cut to 32 colours, which keeps each near 100 KB.
PICTURES = $(if $(filter b,$(REVISION)),routed_b:6_final,placed:3_place routed:6_final)

pictures:
	@mkdir -p doc/images build/pictures
	for stage in $(PICTURES); do \
	  name=$${stage%%:*}; \
	  MARGAM_ODB=$(RESULTS)/$${stage#*:}.odb MARGAM_PNG=build/pictures/$$name.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) scripts/layout_picture.tcl && \
	  convert build/pictures/$$name.png -colors 32 doc/images/$$name.png || exit 1; \
	done

# doc/unit_cells.inc is the plan's table of cells per unit, counted on revision A's synthesized
# netlist.
unit-cells: synth
	MARGAM_NETLIST=$(A_RESULTS)/1_2_yosys.v MARGAM_TABLE=doc/unit_cells.inc \
	  $(OPENROAD) scripts/unit_cells.tcl

# MODELS
# The reference model writes the known-answer vectors that the testbench reads.
model:
	python3 model/make_cases.py

clean:
	rm -rf $(FLOW_WORK) $(VIEWS) build/cases build/pictures

# OWN CHECKS
include scripts/checks.mk

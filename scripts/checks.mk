# OWN CHECKS
# The netlist checks read the final netlist, or the placed scan netlist while there is no final
# one. Each *-bad target feeds its check a damaged copy of the input, which must fail.
CHECKS_WORK = build/checks/$(REVISION)
CHECKS_RUN ?= design
CHECKS_DIR = $(CHECKS_WORK)/$(CHECKS_RUN)
CHECK_NETLIST ?= $(firstword $(wildcard $(RESULTS)/6_final.v) $(CHECKS_WORK)/3_place.v)
CHECK_ODB ?= $(RESULTS)/6_final.odb
CHECK_GDS ?= $(RESULTS)/6_final.gds
CHECK_SPEF ?= $(RESULTS)/6_final.spef
# The floorplan that the final pins are held to; an ECO database keeps its base's floorplan.
FLOORPLAN_ODB ?= $(RESULTS)/2_floorplan.odb
CHECK_PYTHON = $(or $(PYTHON_EXE),python3)
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

KIT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_SRAMS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS = $(CHECKS_WORK)/cells.v $(KIT_CELLS)/sg13g2_udp.v \
  $(addprefix $(KIT_SRAMS)/,RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

OWN_CHECKS = check-scan-shift check-reset-state check-reset-domains check-video-latency check-layout \
  check-topmetal2 check-clock-tree check-antenna check-outline check-spares check-clock-pins \
  check-rtl-lockstep

.PHONY: own-checks own-checks-bad $(OWN_CHECKS) $(addsuffix -bad,$(OWN_CHECKS)) check-views-bad \
  check-rtl-lockstep check-rtl-lockstep-bad

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  start=$$(date +%s); \
	  if $(CHECKS_MAKE) $$check; then result=passed; else result=FAILED; failed="$$failed $$check"; fi; \
	  echo "== $$check $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# The views check runs in make views; its damaged inputs join the others here.
own-checks-bad:
	@failed=""; \
	for check in $(addsuffix -bad,$(OWN_CHECKS)) check-views-bad; do \
	  start=$$(date +%s); \
	  if $(CHECKS_MAKE) $$check; then result=passed; else result=FAILED; failed="$$failed $$check"; fi; \
	  echo "== $$check $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "damaged inputs not caught:$$failed"; exit 1; fi

# SIMULATION MODELS
# Flop and latch outputs get 0.1 ns. With the kit's zero-delay models Icarus lets a register on
# a deeper clock branch take the new value of one that was clocked earlier in the same time step.
$(CHECKS_WORK)/cells.v: $(KIT_CELLS)/sg13g2_stdcell.v
	@mkdir -p $(@D)
	sed -e 's/^\([[:space:]]*\)buf (\(Q\|Q_N\), /\1buf #0.1 (\2, /' $< > $@.tmp
	test $$(grep -c 'buf #0.1 (Q' $@.tmp) -eq 21
	mv $@.tmp $@

$(CHECKS_WORK)/3_place.v: $(RESULTS)/3_place.odb
	@mkdir -p $(@D)
	MARGAM_ODB=$< MARGAM_NETLIST=$@ timeout 600 $(OPENROAD) scripts/checks/write_netlist.tcl

# Icarus reports every edge-sensitive ifnone path of the kit models as unsupported. Those lines
# are dropped, and the first twenty other messages are shown.
define simulate
	@mkdir -p $(CHECKS_DIR)/$(1)
	@echo "$(1) on $(CHECK_NETLIST)"
	@timeout 600 iverilog -g2012 -DFUNCTIONAL -o $(CHECKS_DIR)/$(1)/sim.vvp scripts/checks/$(1)_tb.sv \
	  $(CHECK_NETLIST) $(SIM_MODELS) > $(CHECKS_DIR)/$(1)/compile.log 2>&1; \
	status=$$?; grep -v "sorry: ifnone with an edge-sensitive path" $(CHECKS_DIR)/$(1)/compile.log \
	  > $(CHECKS_DIR)/$(1)/messages.log; head -20 $(CHECKS_DIR)/$(1)/messages.log; \
	[ $$status -eq 0 ] || { echo "FAIL $(1): $(CHECK_NETLIST) does not compile, \
	  $$(grep -c error: $(CHECKS_DIR)/$(1)/messages.log) errors"; exit 1; }
	@timeout $(2) vvp -n $(CHECKS_DIR)/$(1)/sim.vvp $(3) > $(CHECKS_DIR)/$(1)/run.log 2>&1; \
	status=$$?; cat $(CHECKS_DIR)/$(1)/run.log; \
	[ $$status -eq 0 ] && grep -q "^PASS $(1):" $(CHECKS_DIR)/$(1)/run.log
endef

# SCAN SHIFT
check-scan-shift: $(CHECKS_WORK)/cells.v $(CHECK_NETLIST)
	@mkdir -p $(CHECKS_DIR)/scan_shift
	timeout 300 tclsh scripts/checks/scan_chains.tcl $(CHECK_NETLIST) $(CHECKS_DIR)/scan_shift/chains.args
	$(call simulate,scan_shift,1800,$$(cat $(CHECKS_DIR)/scan_shift/chains.args))

# RESET STATE
check-reset-state: $(CHECKS_WORK)/cells.v $(CHECK_NETLIST)
	$(call simulate,reset_state,300)

# RESET DOMAINS
# Read from the RTL in functional mode. Every asynchronous reset of a clock's registers may be
# asserted between that clock's edges only by its own reset pin.
CHECK_RTL ?= $(RTL)

check-reset-domains:
	@mkdir -p $(CHECKS_DIR)/reset_domains
	MARGAM_RTL="$(CHECK_RTL)" MARGAM_WORK=$(CHECKS_DIR)/reset_domains \
	  timeout 300 yosys -q -l $(CHECKS_DIR)/reset_domains/yosys.log -c scripts/checks/reset_domains.tcl

# VIDEO LATENCY
check-video-latency: $(CHECKS_WORK)/cells.v $(CHECK_NETLIST)
	$(call simulate,video_latency,600)

# RTL LOCKSTEP
# Icarus cannot read the RTL and Verilator cannot clock the kit's cell models, so Verilator runs
# the RTL with the bench's SDI and PTP sources and writes every input and sampled output, and
# Icarus plays those inputs into the netlist and compares its outputs at every clock.
LOCKSTEP_WORK = $(CHECKS_WORK)/lockstep
LOCKSTEP_DIR = $(LOCKSTEP_WORK)/$(CHECKS_RUN)
LOCKSTEP_CYCLES ?= 20000
LOCKSTEP_RECORD = $(LOCKSTEP_WORK)/rtl/record
LOCKSTEP_SOURCES = tb/margam_tb_pkg.sv tb/margam_sdi_source.sv tb/margam_ptp_source.sv $(RTL) \
  $(filter $(KIT_SRAMS)/%,$(SIM_MODELS)) scripts/checks/rtl_lockstep_tb.sv

$(LOCKSTEP_RECORD): $(LOCKSTEP_SOURCES)
	@mkdir -p $(@D)
	@timeout 900 verilator --binary --timing -DRECORD -DFUNCTIONAL --timescale 1ns/1ps --x-assign 0 \
	  --x-initial 0 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -j 4 \
	  --Mdir $(@D)/obj --top-module margam_rtl_lockstep_tb -o record $(LOCKSTEP_SOURCES) \
	  > $(@D)/build.log 2>&1 || { grep -m 20 %Error $(@D)/build.log; echo "FAIL rtl_lockstep: the RTL does not build"; exit 1; }
	cp $(@D)/obj/record $@

check-rtl-lockstep: $(CHECKS_WORK)/cells.v $(CHECK_NETLIST) $(LOCKSTEP_RECORD)
	@mkdir -p $(LOCKSTEP_DIR)
	@echo "rtl_lockstep: RTL against $(CHECK_NETLIST), $(LOCKSTEP_CYCLES) clk_video cycles"
	@rm -f $(LOCKSTEP_DIR)/vectors.txt
	@timeout 600 $(LOCKSTEP_RECORD) +vectors=$(LOCKSTEP_DIR)/vectors.txt +cycles=$(LOCKSTEP_CYCLES) \
	  > $(LOCKSTEP_DIR)/record.log 2>&1; \
	status=$$?; grep "^rtl run:" $(LOCKSTEP_DIR)/record.log; \
	[ $$status -eq 0 ] && grep -q "^rtl run: link 3" $(LOCKSTEP_DIR)/record.log || \
	  { tail -20 $(LOCKSTEP_DIR)/record.log; echo "FAIL rtl_lockstep: the RTL run did not finish"; exit 1; }
	@timeout 600 iverilog -g2012 -DFUNCTIONAL -s margam_rtl_lockstep_tb -o $(LOCKSTEP_DIR)/sim.vvp \
	  scripts/checks/rtl_lockstep_tb.sv $(CHECK_NETLIST) $(SIM_MODELS) > $(LOCKSTEP_DIR)/compile.log 2>&1; \
	status=$$?; grep -v "sorry: ifnone with an edge-sensitive path" $(LOCKSTEP_DIR)/compile.log | head -20; \
	[ $$status -eq 0 ] || { echo "FAIL rtl_lockstep: $(CHECK_NETLIST) does not compile"; exit 1; }
	@timeout 1200 vvp -n $(LOCKSTEP_DIR)/sim.vvp +vectors=$(LOCKSTEP_DIR)/vectors.txt > $(LOCKSTEP_DIR)/run.log 2>&1; \
	status=$$?; cat $(LOCKSTEP_DIR)/run.log; \
	[ $$status -eq 0 ] && grep -q "^PASS rtl_lockstep:" $(LOCKSTEP_DIR)/run.log || \
	  { grep -q "^FAIL rtl_lockstep:" $(LOCKSTEP_DIR)/run.log || echo "FAIL rtl_lockstep: the netlist run did not finish"; exit 1; }

# LAYOUT
# Revision B is held to revision A's final pins, and each revision to its own floorplan.
check-layout:
	@mkdir -p $(CHECKS_DIR)/layout
	@status=0; \
	$(CHECKS_MAKE) check-floorplan ODB=$(CHECK_ODB) FINAL=1 || status=1; \
	for pair in final:$(CHECK_ODB) floorplan:$(FLOORPLAN_ODB) \
	  $(if $(filter b,$(REVISION)),reference:$(A_RESULTS)/6_final.odb); do \
	  MARGAM_ODB=$${pair#*:} MARGAM_PINS=$(CHECKS_DIR)/layout/$${pair%%:*}.pins \
	    timeout 300 $(OPENROAD) scripts/checks/pin_list.tcl > $(CHECKS_DIR)/layout/$${pair%%:*}.log 2>&1 \
	    || { cat $(CHECKS_DIR)/layout/$${pair%%:*}.log; echo "FAIL pin_list: $${pair#*:} not read"; exit 1; }; \
	done; \
	timeout 60 tclsh scripts/checks/pin_compare.tcl $(CHECKS_DIR)/layout/final.pins \
	  $(CHECKS_DIR)/layout/floorplan.pins $(if $(filter b,$(REVISION)),$(CHECKS_DIR)/layout/reference.pins) \
	  || status=1; \
	exit $$status

# CLOCK TREE
# Insertion delay, skew and the SRAM lead per domain and corner on the final layout with its
# extracted parasitics. Sign-off's clock figures count only the registers.
check-clock-tree:
	@mkdir -p $(CHECKS_DIR)/clock_tree
	for corner in slow fast; do \
	  MARGAM_ODB=$(CHECK_ODB) MARGAM_SPEF=$(CHECK_SPEF) MARGAM_CORNER=$$corner \
	    MARGAM_REPORT=$(CHECKS_DIR)/clock_tree/$$corner.txt timeout 900 $(OPENROAD) scripts/clock_report.tcl \
	    || exit 1; \
	done

# SPARE CELLS
# The clusters of the plan ("Spare cells and clock entry") on the final database: one on each of
# the 84 grid points, and every functional logic cell within 250 um (Manhattan) of a spare flop.
SPARE_CLUSTERS = 84
SPARE_REACH = 250

# On an ECO database, CHECK_USED_SPARES names the file whose spare_* words are the spares in use
# (the ECO script). It stays empty for a database that the flow built.
CHECK_USED_SPARES ?=

check-spares:
	MARGAM_ODB=$(CHECK_ODB) MARGAM_SPARE_CLUSTERS=$(SPARE_CLUSTERS) MARGAM_SPARE_REACH=$(SPARE_REACH) \
	  MARGAM_USED_SPARES=$(CHECK_USED_SPARES) timeout 900 $(OPENROAD) scripts/checks/spares.tcl

# CLOCK PINS
# Each clock pin drives one buffer: at most 0.025 pF on the pin's net at maximum RC and 0.1 ns of
# slew at the pin from a sg13g2_buf_4 at the slow corner, read on the hand-off netlist and SPEF.
CHECK_VIEW_NETLIST ?= $(VIEWS)/margam_aemb.v
CHECK_VIEW_SPEF ?= $(VIEWS)/margam_aemb_slow.spef

check-clock-pins:
	MARGAM_NETLIST=$(CHECK_VIEW_NETLIST) MARGAM_SPEF=$(CHECK_VIEW_SPEF) MARGAM_CORNER=slow \
	  MARGAM_PIN_CAP=0.025 MARGAM_PIN_SLEW=0.1 timeout 900 sta -no_init -exit scripts/checks/clock_pins.tcl

# TOPMETAL2
check-topmetal2:
	timeout 600 $(CHECK_PYTHON) scripts/checks/topmetal2.py $(CHECK_GDS)

# OUTLINE
# Every shape of the final GDS inside the revision's die, as the flow settings give it.
DIE_WIDTH = $(shell sed -n 's/^export MARGAM_DIE_WIDTH = //p' flow/config.mk)
DIE_HEIGHT = $(shell sed -n 's/^export MARGAM_DIE_HEIGHT_$(if $(filter b,$(REVISION)),B,A) = //p' flow/config.mk)

check-outline:
	test -n "$(DIE_WIDTH)" -a -n "$(DIE_HEIGHT)"
	timeout 600 $(CHECK_PYTHON) scripts/checks/outline.py $(CHECK_GDS) $(DIE_WIDTH) $(DIE_HEIGHT)

# STRICT ANTENNA DECK
# The kit's antenna deck lets a driver that joins the net only on a higher metal count as a
# diode, so it passes gates that are unprotected while the lower metals are etched. This copy,
# written at run time, counts a diode only where the metal of the layer being judged reaches it.
# It reads the whole GDS single-threaded, about half an hour at this size.
KIT_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

$(CHECKS_WORK)/antenna_strict.drc: $(KIT_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $< > $@.tmp
	test $$(grep -c '"d" => diode, var =>' $@.tmp) -eq 1
	mv $@.tmp $@

check-antenna: $(CHECKS_WORK)/antenna_strict.drc
	@mkdir -p $(CHECKS_DIR)/antenna
	rm -f $(CHECKS_DIR)/antenna/report.lyrdb
	timeout 3600 klayout -b -r $< -rd input=$(abspath $(CHECK_GDS)) -rd topcell=margam_aemb \
	  -rd report=$(abspath $(CHECKS_DIR))/antenna/report.lyrdb > $(CHECKS_DIR)/antenna/klayout.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/antenna/klayout.log; echo "FAIL antenna_strict: the deck did not finish"; exit 1; }
	python3 scripts/checks/antenna_report.py $(CHECKS_DIR)/antenna/report.lyrdb

# DAMAGED INPUTS
comma := ,
# A damaged input must fail its check with the message that names the damage, not for another
# reason such as a missing file. The log goes to the fourth argument's folder when one is given.
define expect_failure
	@if $(CHECKS_MAKE) $(1) CHECKS_RUN=bad $(2) > $(or $(4),$(CHECKS_WORK)/bad)/$(1).log 2>&1; then \
	  cat $(or $(4),$(CHECKS_WORK)/bad)/$(1).log; echo "$(1) passed a damaged input"; exit 1; \
	fi; \
	grep -E "^(FAIL|unknown:)" $(or $(4),$(CHECKS_WORK)/bad)/$(1).log; \
	if grep -q -E "$(3)" $(or $(4),$(CHECKS_WORK)/bad)/$(1).log; then \
	  echo "$(1) failed on the damaged input, as it must"; \
	else \
	  cat $(or $(4),$(CHECKS_WORK)/bad)/$(1).log; echo "$(1) failed without reporting $(3)"; exit 1; \
	fi
endef

$(CHECKS_WORK)/bad/scan_shift.v: $(CHECK_NETLIST)
	@mkdir -p $(@D)
	tclsh tests/cases/bad_scan_shift.tcl $< $@

$(CHECKS_WORK)/bad/reset_state.v: $(CHECK_NETLIST)
	@mkdir -p $(@D)
	tclsh tests/cases/bad_reset_state.tcl $< $@

$(CHECKS_WORK)/bad/video_latency.v: $(CHECK_NETLIST)
	@mkdir -p $(@D)
	tclsh tests/cases/bad_video_latency.tcl $< $@

$(CHECKS_WORK)/bad/pins.odb: $(CHECK_ODB)
	@mkdir -p $(@D)
	MARGAM_ODB=$< MARGAM_DAMAGED=$@ $(OPENROAD) tests/cases/bad_pins.tcl

$(CHECKS_WORK)/bad/clock_tree.odb: $(CHECK_ODB)
	@mkdir -p $(@D)
	MARGAM_ODB=$< MARGAM_DAMAGED=$@ $(OPENROAD) tests/cases/bad_clock_tree.tcl

$(CHECKS_WORK)/bad/topmetal2.gds: $(CHECK_GDS)
	@mkdir -p $(@D)
	$(CHECK_PYTHON) tests/cases/bad_topmetal2.py $< $@

check-scan-shift-bad: $(CHECKS_WORK)/bad/scan_shift.v
	$(call expect_failure,check-scan-shift,CHECK_NETLIST=$<,^FAIL scan_shift: [0-9]+ of 8 chains)

check-reset-state-bad: $(CHECKS_WORK)/bad/reset_state.v
	$(call expect_failure,check-reset-state,CHECK_NETLIST=$<,^unknown: s_axis_tready)

$(CHECKS_WORK)/bad/margam_aemb.sv: rtl/margam_aemb.sv tests/cases/bad_reset_domains.tcl
	@mkdir -p $(@D)
	tclsh tests/cases/bad_reset_domains.tcl $< $@

check-reset-domains-bad: $(CHECKS_WORK)/bad/margam_aemb.sv
	$(call expect_failure,check-reset-domains,CHECK_RTL="$(subst rtl/margam_aemb.sv,$<,$(RTL))",^FAIL reset_domains: clk_video$(comma) [0-9]+ registers reset by rst_xv_n$(comma) which rst_fabric_n)

check-video-latency-bad: $(CHECKS_WORK)/bad/video_latency.v
	$(call expect_failure,check-video-latency,CHECK_NETLIST=$<,^FAIL video_latency: latencies)

$(LOCKSTEP_WORK)/bad/netlist.v: $(CHECK_NETLIST) tests/cases/bad_rtl_lockstep.tcl
	@mkdir -p $(@D)
	tclsh tests/cases/bad_rtl_lockstep.tcl $< $@

check-rtl-lockstep-bad: $(LOCKSTEP_WORK)/bad/netlist.v
	$(call expect_failure,check-rtl-lockstep,CHECK_NETLIST=$<,^FAIL rtl_lockstep: vout1_data differs at [0-9]+ ps,$(LOCKSTEP_WORK)/bad)

$(CHECKS_WORK)/bad/utilization.odb: $(CHECK_ODB)
	@mkdir -p $(@D)
	MARGAM_ODB=$< MARGAM_DAMAGED=$@ REVISION=$(REVISION) $(OPENROAD) tests/cases/bad_utilization.tcl

check-layout-bad: $(CHECKS_WORK)/bad/pins.odb $(CHECKS_WORK)/bad/utilization.odb
	$(call expect_failure,check-layout,CHECK_ODB=$<,^FAIL south_pin_order)
	$(call expect_failure,check-layout,CHECK_ODB=$(word 2,$^),^FAIL utilization: .* (below|above) )

check-clock-tree-bad: $(CHECKS_WORK)/bad/clock_tree.odb
	$(call expect_failure,check-clock-tree,CHECK_ODB=$<,^FAIL sram_lead: .*11 SRAM clock pins)

$(CHECKS_WORK)/bad/outline.gds: $(CHECK_GDS)
	@mkdir -p $(@D)
	$(CHECK_PYTHON) tests/cases/bad_outline.py $< $@

check-outline-bad: $(CHECKS_WORK)/bad/outline.gds
	$(call expect_failure,check-outline,CHECK_GDS=$<,^FAIL outline: [0-9]+ layers reach outside)

$(CHECKS_WORK)/bad/antenna.gds: tests/cases/bad_antenna.py
	@mkdir -p $(@D)
	$(CHECK_PYTHON) $< $@

check-antenna-bad: $(CHECKS_WORK)/bad/antenna.gds
	$(call expect_failure,check-antenna,CHECK_GDS=$<,^FAIL antenna_strict: [0-9]+ markers)

$(CHECKS_WORK)/bad/spares_%.odb: $(CHECK_ODB) tests/cases/bad_spares.tcl
	@mkdir -p $(@D)
	MARGAM_ODB=$< MARGAM_DAMAGED=$@ MARGAM_DAMAGE=$* MARGAM_USED_LIST=$(@:.odb=.list) \
	  $(OPENROAD) tests/cases/bad_spares.tcl

# The third copy names the nand gate as used by an ECO, so only the unnamed inverter fails.
check-spares-bad: $(addprefix $(CHECKS_WORK)/bad/spares_,removed.odb connected.odb unlisted.odb)
	$(call expect_failure,check-spares,CHECK_ODB=$<,^  [0-9]+ spare clusters$(comma) the plan gives $(SPARE_CLUSTERS))
	$(call expect_failure,check-spares,CHECK_ODB=$(word 2,$^),^  spare output spare_[0-9_]+inv0/Y is connected)
	$(call expect_failure,check-spares,CHECK_ODB=$(word 3,$^) CHECK_USED_SPARES=$(CHECKS_WORK)/bad/spares_unlisted.list,^  spare output spare_[0-9_]+inv0/Y is connected)

$(CHECKS_WORK)/bad/clock_pins.spef: $(CHECK_VIEW_SPEF) tests/cases/bad_clock_pins.py
	@mkdir -p $(@D)
	python3 tests/cases/bad_clock_pins.py $< $@

check-clock-pins-bad: $(CHECKS_WORK)/bad/clock_pins.spef
	$(call expect_failure,check-clock-pins,CHECK_VIEW_SPEF=$<,^FAIL clock_pins: clk_video net [0-9.]+ pF$(comma) over)

check-topmetal2-bad: $(CHECKS_WORK)/bad/topmetal2.gds
	$(call expect_failure,check-topmetal2,CHECK_GDS=$<,^FAIL topmetal2: [0-9]+ shapes)

# One damaged copy of the functional SDC for each way the views check fails, each read at the
# slow corner only.
VIEW_BAD = $(CHECKS_WORK)/bad/views

$(VIEW_BAD)_%/margam_aemb_func.sdc: $(VIEWS)/margam_aemb_func.sdc tests/cases/bad_view_sdc.py
	@mkdir -p $(@D)
	python3 tests/cases/bad_view_sdc.py $< $(@D) $*

VIEW_BAD_ARGS = VIEW_MODES=func VIEW_CORNERS=slow

check-views-bad: $(addsuffix /margam_aemb_func.sdc,$(addprefix $(VIEW_BAD)_,unmatched unconstrained violation))
	$(call expect_failure,check-views,$(VIEW_BAD_ARGS) VIEW_SDC_DIR=$(VIEW_BAD)_unmatched VIEW_CHECK_LOGS=$(VIEW_BAD)_unmatched,^FAIL views_sdc func slow: [0-9]+ objects match nothing)
	$(call expect_failure,check-views,$(VIEW_BAD_ARGS) VIEW_SDC_DIR=$(VIEW_BAD)_unconstrained VIEW_CHECK_LOGS=$(VIEW_BAD)_unconstrained,^FAIL views_sdc func slow: [0-9]+ unconstrained endpoints)
	$(call expect_failure,check-views,$(VIEW_BAD_ARGS) VIEW_SDC_DIR=$(VIEW_BAD)_violation VIEW_CHECK_LOGS=$(VIEW_BAD)_violation,^FAIL views_sdc func slow: setup -)

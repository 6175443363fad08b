# RELEASE 1.2
# The RATE word fix is made on a patched copy of the sources. rtl/, tb/, model/ and tests/cases
# stay as released, so that make still rebuilds release 1.1.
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
	@command="signoff run signoff/margam_a_eco.toml -D copy=$(ECO_UNPATCHED) --only design,bench --out build/signoff/eco_bench_bad"; \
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

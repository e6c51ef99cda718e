SHELL  := /bin/bash
PYTHON := /usr/bin/python3
ROOT   := $(abspath .)

# Yosys's abc hangs with a long TMPDIR and no terminal type.
export TMPDIR := /tmp
export TERM ?= xterm

include flow/bank.mk
include flow/top.mk
include model/model.mk

.PHONY: all test ci bench model-test early early-bank early-top check-floorplan signoff signoff-bank signoff-top \
        flat-timing check-physical check-physical-bank check-physical-top check-cases reset-check \
        latency-case scan-bank scan-top clock-slew-bank

all: bank-place top-place

# FUNCTION
# The test command of the project: the locked limits, the design description and
# the testbench with its coverage and mutants, judged by the sign-off tool.
test:
	signoff run signoff/rcc_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/test

model-test:
	$(PYTHON) -m pytest -q tests

# EARLY CHECKS
# Constraints of each level on what the flow built: the bank's placed database
# and the top's synthesized netlist.
early-bank: bank-place
	signoff run signoff/rcc_bank.toml --early build/rcc_bank/placed.odb --out build/signoff/early_bank

early-top: top-synth
	signoff run signoff/rcc_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/early_top

early: early-bank early-top

check-floorplan: bank-check

# CONTINUOUS INTEGRATION
# The test command and the flow share no files, so they run side by side: the sign-off tool on
# eight cores, the bank's flow on eight threads, and the top's synthesis and early run beside it.
ci:
	@mkdir -p build
	$(MAKE) test > build/ci_test.log 2>&1 & test_job=$$!; \
	$(MAKE) -j 6 ci-flow; flow_status=$$?; \
	wait $$test_job; test_status=$$?; \
	cat build/ci_test.log; \
	echo "ci: test exit $$test_status, flow and early checks exit $$flow_status"; \
	test $$test_status -eq 0 && test $$flow_status -eq 0

.PHONY: ci-flow ci-bank ci-bank-place ci-bank-abstract ci-early-bank ci-scan-bank ci-scan-bank-case \
        ci-bank-ports ci-bank-stub ci-top-synth ci-early-top

ci-flow: model-test reset-check ci-bank ci-early-top

# ORFS takes a stage's steps as goals of one make and needs them in order, so every ORFS call
# under the parallel CI make runs with -j1.
ci-bank-place:
	$(MAKE) -j1 bank-place

ci-bank: ci-bank-place
	$(MAKE) check-floorplan ci-early-bank ci-bank-ports ci-bank-abstract ci-scan-bank ci-scan-bank-case

# The two runs of scan-bank on the placed database, side by side.
ci-scan-bank: ci-bank-place
	@mkdir -p build/checks
	$(PYTHON) scripts/scan_shift.py build/rcc_bank/placed.odb --out build/checks/scan_bank

ci-scan-bank-case: ci-bank-place
	@mkdir -p build/checks
	! $(PYTHON) scripts/scan_shift.py build/rcc_bank/placed.odb --out build/checks/scan_bank_case \
	  --edit tests/cases/scan_shift_cut_link.sed > build/checks/scan_bank_case.log
	grep -q 'FAIL trace' build/checks/scan_bank_case.log

# The placed bank's abstract is still written, so that this step of the flow stays covered, but the
# top's synthesis in CI does not wait for it.
ci-bank-abstract: ci-bank-place
	$(MAKE) -j1 top-bank-views

ci-early-bank: ci-bank-place
	signoff run signoff/rcc_bank.toml --early build/rcc_bank/placed.odb -j 3 --out build/signoff/early_bank

# BANK STUB FOR THE TOP
# Yosys sees the bank as a black box and reads only its port list, so CI synthesizes the top
# against a Liberty stub of the bank's RTL ports and does not wait for the bank's placement.
CI_BUILD = $(ROOT)/build/ci
CI_STUB  = $(CI_BUILD)/bank_stub
CI_TOP   = $(CI_BUILD)/rcc_top
CI_BANK_CELL_LIBS = $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_64x28 fakeram_32x46 \
                      fakeregfile_32x46,$(BANK_NLDM)/$(macro).lib) \
                    $(BANK_NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

$(CI_STUB)/rcc_bank_ports.json: $(BANK_RTL_FILES)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_liberty -lib $(CI_BANK_CELL_LIBS); \
	  read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top rcc_bank $(BANK_RTL_FILES); \
	  select -module rcc_bank; write_json -selected $@"

$(CI_STUB)/rcc_bank_slow.lib: $(CI_STUB)/rcc_bank_ports.json flow/ci/bank_stub.py
	$(PYTHON) flow/ci/bank_stub.py $< --module rcc_bank --library rcc_bank_slow --out $@

ci-bank-stub: $(CI_STUB)/rcc_bank_slow.lib

ci-top-synth: TOP_BUILD = $(CI_TOP)
ci-top-synth: BANK_VIEWS = $(CI_STUB)
ci-top-synth: ci-bank-stub
	$(TOP_ORFS) -j1 DONT_USE_CELLS='$(TOP_DONT_USE_SYNTH)' do-yosys-canonicalize do-yosys

ci-early-top: ci-top-synth
	signoff run signoff/rcc_top.toml --early $(CI_TOP)/orfs/results/asap7/rcc_top/base/1_2_yosys.v \
	  -j 3 --out build/signoff/early_top

# The stub must hold the ports of the placed bank, from which the flow writes the abstract. The
# second run leaves scan_en out of the stub's list and must fail.
ci-bank-ports: ci-bank-stub ci-bank-place
	openroad -python -no_splash -exit flow/ci/bank_ports.py build/rcc_bank/placed.odb \
	  $(CI_STUB)/rcc_bank_ports.json > $(CI_STUB)/ports.log 2>&1 || { cat $(CI_STUB)/ports.log; exit 1; }
	tail -1 $(CI_STUB)/ports.log
	! openroad -python -no_splash -exit flow/ci/bank_ports.py build/rcc_bank/placed.odb \
	  $(CI_STUB)/rcc_bank_ports.json --drop scan_en > $(CI_STUB)/ports_case.log 2>&1
	grep -q 'FAIL scan_en' $(CI_STUB)/ports_case.log

# SIGN-OFF
signoff-bank: bank-views
	signoff run signoff/rcc_bank.toml --record -j 8 --out build/signoff/rcc_bank

signoff-top: signoff-bank top-final
	signoff run signoff/rcc_top.toml --record -j 8 --out build/signoff/rcc_top

signoff: signoff-top flat-timing check-physical reset-check
	$(MAKE) scan-bank scan-top clock-slew-bank

# THE PROJECT'S OWN CHECKS
# Flat timing across both levels from the sign-off runs' netlists and parasitics, in both modes
# at SS and FF.
flat-timing: signoff-top
	$(PYTHON) scripts/flat_timing.py --out build/flat

# The partition's utilization is the floorplan's target and is judged on the placed database.
# SLVT share, channels, skew across the levels and the IR split are judged on the final ones.
check-physical-bank: bank-views
	$(PYTHON) scripts/check_physical.py build/rcc_bank/placed.odb --level bank --only utilization \
	  --out build/physical/bank_placed
	$(PYTHON) scripts/check_physical.py build/rcc_bank/final.odb --level bank --only slvt \
	  --out build/physical/bank

check-physical-top: signoff-top
	$(PYTHON) scripts/check_physical.py build/rcc_top/final.odb --level top --out build/physical/top

check-physical: check-physical-bank check-physical-top

# Each of the project's own checks fails on its bad inputs in tests/cases.
check-cases:
	$(PYTHON) tests/cases/check_cases.py --out build/cases

# No control output is unknown after either reset, in a four-state simulation in Icarus. The
# second run removes one reset from a copy of the RTL and must fail.
reset-check:
	@mkdir -p build/checks
	$(PYTHON) scripts/reset_check.py --out build/checks/reset
	! $(PYTHON) scripts/reset_check.py --out build/checks/reset_case --patch rtl/rcc_top_init.sv \
	  tests/cases/reset_check_no_init_reset.sed > build/checks/reset_case.log
	grep -q 'FAIL fab0_req_ready unknown' build/checks/reset_case.log

# The latency run, built with the sign-off's options, must find every bank at its figure in the
# Interface. The second run lands bank 3's responses on the spine in a copy of the top, one cycle
# over its figure and still within the limit of 13, and must fail. The clock gate is the kit's
# Verilog model, because the sign-off tool writes its own translation of the cell outside the
# repository.
BENCH_VERILATOR = verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe \
                  --prefix Vbench --top-module rcc_top_tb -o bench --x-initial unique --x-assign unique \
                  --output-groups 4 --output-split-cfuncs 1000 --build -j 4 \
                  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=" -Irtl -Itb -I. \
                  -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_MODELS    = $(sort $(wildcard tb/models/*.sv))
BENCH_FILES     = $(shell $(PYTHON) -c "import json; d = json.load(open('designs/rcc_top.json')); \
                    print(' '.join(d['files'] + d['bench']['files']))")
BENCH_RUN       = prlimit --fsize=50000000 --core=0 --stack=1000000000

latency-case:
	@mkdir -p build/checks/latency build/checks/latency_case
	$(BENCH_VERILATOR) --Mdir build/checks/latency/obj $(BENCH_MODELS) $(BENCH_FILES) \
	  > build/checks/latency/build.log 2>&1 || { tail -20 build/checks/latency/build.log; exit 1; }
	$(BENCH_RUN) build/checks/latency/obj/bench +verilator+seed+1 +test=latency +period_ns=1 \
	  > build/checks/latency/run.log
	grep -q '^BENCH PASS$$' build/checks/latency/run.log
	sed -f tests/cases/latency_one_bank_slower.sed rtl/rcc_top.sv > build/checks/latency_case/rcc_top.sv
	$(BENCH_VERILATOR) --Mdir build/checks/latency_case/obj $(BENCH_MODELS) \
	  $(subst rtl/rcc_top.sv,build/checks/latency_case/rcc_top.sv,$(BENCH_FILES)) \
	  > build/checks/latency_case/build.log 2>&1 \
	  || { tail -20 build/checks/latency_case/build.log; exit 1; }
	! $(BENCH_RUN) build/checks/latency_case/obj/bench +verilator+seed+1 +test=latency +period_ns=1 \
	  > build/checks/latency_case/run.log
	grep -q 'FAIL bank 3 read hit takes 13 cycles where the interface states 12' build/checks/latency_case/run.log

# Every pin of the bank's clock network against the SDC's clock-path transition limit, in both
# modes at every corner, on the netlist and extraction that signoff-bank leaves in
# build/signoff/rcc_bank. The case run reads a copy of the SDC with a tighter limit, beside a copy of
# the procedures it sources, and must fail.
CLOCK_SLEW_SESSIONS = func/SS func/TT func/FF shift/SS shift/TT shift/FF
CLOCK_SLEW_OUT      = build/checks/clock_slew

clock-slew-bank:
	@mkdir -p $(CLOCK_SLEW_OUT)
	@status=0; for session in $(CLOCK_SLEW_SESSIONS); do \
	  mkdir -p $(CLOCK_SLEW_OUT)/$$session; \
	  MODE=$${session%/*} CORNER=$${session#*/} OUT=$(CLOCK_SLEW_OUT)/$$session \
	    sta -no_splash -exit -threads 1 scripts/clock_slew.tcl > $(CLOCK_SLEW_OUT)/$$session/session.log 2>&1 \
	    & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for session in $(CLOCK_SLEW_SESSIONS); do \
	  grep -E '^(PASS|FAIL|ERROR)' $(CLOCK_SLEW_OUT)/$$session/session.log || \
	    { echo "ERROR $$session: no result, see $(CLOCK_SLEW_OUT)/$$session/session.log"; status=1; }; \
	done; \
	exit $$status
	@mkdir -p $(CLOCK_SLEW_OUT)/case/sdc $(CLOCK_SLEW_OUT)/case/common
	sed -f tests/cases/clock_slew_tight_limit.sed flow/sdc/rcc_bank_func.sdc > $(CLOCK_SLEW_OUT)/case/sdc/rcc_bank_func.sdc
	cp flow/common/clock.tcl $(CLOCK_SLEW_OUT)/case/common/clock.tcl
	! SDC=$(abspath $(CLOCK_SLEW_OUT))/case/sdc/rcc_bank_func.sdc OUT=$(CLOCK_SLEW_OUT)/case/func/SS \
	  sta -no_splash -exit -threads 1 scripts/clock_slew.tcl > $(CLOCK_SLEW_OUT)/case/session.log 2>&1
	grep -q '^FAIL func/SS: [0-9]* of [0-9]* clock pins over 20 ps' $(CLOCK_SLEW_OUT)/case/session.log

# Scan shift through every chain of a level's database. The bank's second run cuts one link of a
# chain and must fail.
SCAN_BANK_ODB ?= build/rcc_bank/final.odb
SCAN_TOP_ODB  ?= build/rcc_top/final.odb

scan-bank:
	@mkdir -p build/checks
	$(PYTHON) scripts/scan_shift.py $(SCAN_BANK_ODB) --out build/checks/scan_bank
	! $(PYTHON) scripts/scan_shift.py $(SCAN_BANK_ODB) --out build/checks/scan_bank_case \
	  --edit tests/cases/scan_shift_cut_link.sed > build/checks/scan_bank_case.log
	grep -q 'FAIL trace' build/checks/scan_bank_case.log

scan-top:
	$(PYTHON) scripts/scan_shift.py $(SCAN_TOP_ODB) --bank-odb $(SCAN_BANK_ODB) --out build/checks/scan_top

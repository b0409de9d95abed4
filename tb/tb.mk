# Testbench targets, included by the top Makefile

TB_BUILD  ?= build/tb
TB_PERIOD ?= 12.5
TB_RTL    := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
TB_FILES  := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
TB_MODELS := $(wildcard tb/models/*.sv)
TB_BINARY := $(TB_BUILD)/obj/weald_iov_tb

.PHONY: sim sim4 sim-readout

$(TB_BINARY): design.json $(TB_MODELS) $(TB_RTL) $(TB_FILES)
	mkdir -p $(TB_BUILD)
	verilator --binary --timing -j 8 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --output-split 20000 \
	  --top-module weald_iov_tb -Mdir $(TB_BUILD)/obj -o weald_iov_tb $(TB_MODELS) $(TB_RTL) $(TB_FILES)

# Every run of design.json, each with its own log, then the readout bench. A
# run passes only if its last line before the simulator's own report is
# BENCH PASS.
sim: $(TB_BINARY)
	mkdir -p $(TB_BUILD)/runs
	python3 -c "import json; [print(p) for p in json.load(open('design.json'))['bench']['plusargs']]" > $(TB_BUILD)/runs/plusargs.txt
	status=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(TB_BUILD)/runs/$$name.log; \
	  timeout 120 $(TB_BINARY) $$args +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	    echo "PASS $$name"; \
	  else \
	    echo "FAIL $$name ($$log)"; status=1; \
	  fi; \
	done < $(TB_BUILD)/runs/plusargs.txt; \
	$(MAKE) --no-print-directory sim-readout || status=1; \
	exit $$status

# Icarus cannot read the RTL's packed-array parameters, so Yosys elaborates
# the design to plain Verilog first. The check must pass as it stands and
# must fail with axil_rst_n left unknown.
sim4: $(TB_RTL) $(TB_MODELS) tb/weald_iov_xcheck_tb.sv
	mkdir -p $(TB_BUILD)/sim4
	yosys -q -l $(TB_BUILD)/sim4/yosys.log -p "read_slang $(TB_MODELS) $(TB_RTL) --top weald_iov; hierarchy -top weald_iov; proc; opt_clean; write_verilog -noattr $(TB_BUILD)/sim4/weald_iov_elab.v"
	iverilog -g2012 -o $(TB_BUILD)/sim4/xcheck.vvp $(TB_BUILD)/sim4/weald_iov_elab.v tb/weald_iov_xcheck_tb.sv
	vvp -n $(TB_BUILD)/sim4/xcheck.vvp > $(TB_BUILD)/sim4/xcheck.log 2>&1
	grep -q '^XCHECK PASS' $(TB_BUILD)/sim4/xcheck.log && ! grep -q 'XCHECK FAIL' $(TB_BUILD)/sim4/xcheck.log
	vvp -n $(TB_BUILD)/sim4/xcheck.vvp +bad_input > $(TB_BUILD)/sim4/xcheck_bad_input.log 2>&1
	grep -q 'XCHECK FAIL' $(TB_BUILD)/sim4/xcheck_bad_input.log

# The readout bench, a second bench of the same top (an extra bench of the
# sign-off configuration)
READOUT_BINARY := $(TB_BUILD)/readout/weald_iov_readout_tb

$(READOUT_BINARY): design.json $(TB_MODELS) $(TB_RTL) tb/weald_ref_model.sv tests/weald_iov_readout_tb.sv
	mkdir -p $(TB_BUILD)/readout
	verilator --binary --timing -j 8 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --output-split 20000 \
	  --top-module weald_iov_readout_tb -Mdir $(TB_BUILD)/readout -o weald_iov_readout_tb $(TB_MODELS) $(TB_RTL) tb/weald_ref_model.sv tests/weald_iov_readout_tb.sv

sim-readout: $(READOUT_BINARY)
	@timeout 120 $(READOUT_BINARY) +test=readout_wait +period_ns=$(TB_PERIOD) > $(TB_BUILD)/readout/readout_wait.log 2>&1; \
	last=$$(grep -v '^- ' $(TB_BUILD)/readout/readout_wait.log | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $(TB_BUILD)/readout/readout_wait.log; then \
	  echo "PASS readout_wait"; \
	else \
	  grep 'BENCH FAIL' $(TB_BUILD)/readout/readout_wait.log | head -n 5; \
	  echo "FAIL readout_wait ($(TB_BUILD)/readout/readout_wait.log)"; exit 1; \
	fi

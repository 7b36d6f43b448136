VIRUS := $(BUILD)/virus
VIRUS_DUMP_CYCLES ?= 2000
VIRUS_INSTANCES := u_stage0 dut
virus_scope_u_stage0 := mau_top_tb.dut.u_stage0
virus_scope_dut := mau_top_tb.dut
VIRUS_VCDS := $(foreach instance,$(VIRUS_INSTANCES),$(VIRUS)/$(instance).vcd)

VIRUS_ICG_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
VIRUS_REQUIRE_NETLISTS ?=

# the final netlists, named by absolute path so that no rule of the flow builds them;
# a repair ECO gives its own, such as VIRUS_TOP_NETLIST=build/eco/top/8_ir.v
VIRUS_TILE_NETLIST ?= $(abspath $(BUILD))/tile/7_eco.v
VIRUS_TOP_NETLIST ?= $(abspath $(BUILD))/top/7_eco.v
VIRUS_TILE_SPEF ?= $(VIRUS_TILE_NETLIST:.v=.spef)
VIRUS_TOP_SPEF ?= $(VIRUS_TOP_NETLIST:.v=.spef)
VIRUS_TILE_LIB ?= $(abspath $(BUILD))/tile/eco_views/mau_tile_tt.lib

VIRUS_ACTIVITY = $(PYTHON) checks/virus_activity.py rtl --rtl-lists $(VIRUS)/rtl \
  --annotation-script checks/vcd_annotation.tcl --libs "$(LIBS_TT)"

# gate level: the top netlist with the tile netlist in all eight stages, cells from Liberty
VIRUS_GATE := $(VIRUS)/gate
VIRUS_SAIF := $(VIRUS_GATE)/virus.saif
VIRUS_WINDOW_CYCLES ?= 19900
VIRUS_GATE_TIMEOUT ?= 3600
VIRUS_GATE_NETLISTS := $(VIRUS_TILE_NETLIST) $(VIRUS_TOP_NETLIST)
VIRUS_GATE_SOURCES := rtl/mau_pkg.sv $(VIRUS_GATE)/cells.v $(VIRUS_GATE)/tile.v $(VIRUS_GATE)/top.v tb/virus_dump.sv

VIRUS_GATE_CHECK = $(PYTHON) checks/virus_activity.py gate --libs "$(LIBS_TT)" \
  --cells $(VIRUS_GATE)/cells.v $(SIM_CELLS) --tile-netlist $(VIRUS_TILE_NETLIST) --top-netlist $(VIRUS_TOP_NETLIST) \
  --tile-spef $(VIRUS_TILE_SPEF) --top-spef $(VIRUS_TOP_SPEF) --tile-lib $(VIRUS_TILE_LIB) \
  --tile-sdc constraints/mau_tile_func.sdc --top-sdc constraints/mau_top_func.sdc \
  --signoff-tile $(BUILD)/signoff/mau_tile/report.json --signoff-top $(BUILD)/signoff/mau_top/report.json

.PHONY: virus virus-report virus-case virus-activity virus-netlists virus-case-share

virus: $(VIRUS_VCDS)

# Verilator 5.046 ignores the scope of $dumpvars, so each dump gets its own
# build with tracing limited to the instance
$(VIRUS)/%/trace.vlt:
	@mkdir -p $(@D)
	printf '`verilator_config\ntracing_off -scope "*"\ntracing_on -scope "%s"\n' $(virus_scope_$*) > $@

# the dumper is bound into the bench in this build alone, since the bench
# itself must write no file
$(VIRUS)/%/mau_top_tb: $(VIRUS)/%/trace.vlt $(SIM_RTL) $(SIM_CELLS) $(SIM_TB) tb/virus_dump.sv
	$(call sim_build,$(VIRUS)/$*,$< $(SIM_RTL) tb/virus_dump.sv,--trace --no-trace-params)

# the dumper closes the file one picosecond after the window's last edge
$(VIRUS)/%.vcd: $(VIRUS)/%/mau_top_tb
	@rm -f $@.tmp
	timeout 600 $< +test=virus +seed=1 +vcd=$@.tmp +dump_cycles=$(VIRUS_DUMP_CYCLES) $(SIM_PERIOD) \
	  > $(VIRUS)/$*/virus.log 2>&1 || true
	@grep -q '^BENCH PASS' $(VIRUS)/$*/virus.log || \
	  { tail -n 20 $(VIRUS)/$*/virus.log; echo "VIRUS FAIL: the bench did not pass, see $(VIRUS)/$*/virus.log"; exit 1; }
	@end=$$(sed -n 's/^FIGURE dump_end_ps //p' $(VIRUS)/$*/virus.log); \
	[[ -n "$$end" && -s $@.tmp ]] || { echo "VIRUS FAIL: no dump in $(VIRUS)/$*"; exit 1; }; \
	[[ "$$(grep '^#[0-9]' $@.tmp | tail -n 1)" == "#$$end" ]] || { echo "VIRUS FAIL: the dump does not end at $$end ps"; exit 1; }
	@mv $@.tmp $@
	@grep -E '^(FIGURE|note: dump|BENCH)' $(VIRUS)/$*/virus.log

# registers and tile ports of the rtl, by name
$(VIRUS)/rtl/registers.txt: $(SIM_RTL) checks/rtl_registers.tcl
	@mkdir -p $(@D)
	env RTL_FILES="$(SIM_RTL)" ICG_LIB=$(VIRUS_ICG_LIB) RTL_LIST_DIR=$(@D) $(YOSYS) -c checks/rtl_registers.tcl \
	  > $(@D)/yosys.log 2>&1 || { tail -n 20 $(@D)/yosys.log; exit 1; }

virus-report: $(VIRUS_VCDS) $(VIRUS)/rtl/registers.txt
	$(VIRUS_ACTIVITY) --tile-vcd $(VIRUS)/u_stage0.vcd --dut-vcd $(VIRUS)/dut.vcd \
	  --tile-netlist $(VIRUS_TILE_NETLIST) --top-netlist $(VIRUS_TOP_NETLIST) \
	  $(if $(VIRUS_REQUIRE_NETLISTS),--require-netlists) --work $(VIRUS)/annotation --out $(VIRUS)/activity.txt

# a dump in which nothing changes must fail, and so must an empty or missing SAIF
VIRUS_CASE := tests/cases/virus_empty
VIRUS_CASE_OUT := $(VIRUS)/case

virus-case: $(VIRUS)/rtl/registers.txt $(VIRUS_GATE)/cells.v
	@rm -rf $(VIRUS_CASE_OUT) && mkdir -p $(VIRUS_CASE_OUT)
	@if $(VIRUS_ACTIVITY) --tile-vcd $(VIRUS_CASE)/u_stage0.vcd --dut-vcd $(VIRUS_CASE)/dut.vcd \
	    --out $(VIRUS_CASE_OUT)/activity.txt > $(VIRUS_CASE_OUT)/report.out 2>&1; then \
	  cat $(VIRUS_CASE_OUT)/report.out; echo "CASE FAIL: virus-report passes $(VIRUS_CASE)"; exit 1; \
	fi
	@grep -qE '^VIRUS-ACTIVITY FAIL: .*no value changes' $(VIRUS_CASE_OUT)/report.out || \
	  { cat $(VIRUS_CASE_OUT)/report.out; echo "CASE FAIL: virus-report failed, but not on the unchanging dump"; exit 1; }
	@cat $(VIRUS_CASE_OUT)/report.out
	@echo "CASE PASS: virus-report fails on $(VIRUS_CASE)"
	@touch $(VIRUS_CASE_OUT)/empty.saif
	@for saif in empty missing; do \
	  if $(VIRUS_GATE_CHECK) --saif $(VIRUS_CASE_OUT)/$$saif.saif --work $(VIRUS_CASE_OUT)/$$saif \
	      --out $(VIRUS_CASE_OUT)/$$saif.txt > $(VIRUS_CASE_OUT)/$$saif.out 2>&1; then \
	    cat $(VIRUS_CASE_OUT)/$$saif.out; echo "CASE FAIL: virus-activity passes the $$saif SAIF"; exit 1; \
	  fi; \
	  grep -E '^VIRUS-ACTIVITY FAIL: .*(is empty|missing file)' $(VIRUS_CASE_OUT)/$$saif.out || \
	    { cat $(VIRUS_CASE_OUT)/$$saif.out; echo "CASE FAIL: virus-activity failed, but not on the $$saif SAIF"; exit 1; }; \
	done
	@echo "CASE PASS: virus-activity fails on an empty and on a missing SAIF"

# Only cell outputs and ports are traced, since a trace of every pin of the
# block makes over 600 MB of C++. The SAIF writer gives each input pin its
# driver's activity. The clock gate has no Liberty function and keeps the
# model of tb/cells.
VIRUS_UNTRACED = print "/*verilator tracing_off*/ " $$0 " /*verilator tracing_on*/"

$(VIRUS_GATE)/cells.v: $(LIBS_TT)
	@mkdir -p $(@D)
	$(YOSYS) -p '$(foreach lib,$^,read_liberty -ignore_miss_func $(lib); )rename -hide w:* x:* %d; write_verilog -noattr $@.tmp' \
	  > $(@D)/cells.log 2>&1 || { tail -n 20 $(@D)/cells.log; exit 1; }
	awk '/^module / { delete inputs } \
	  /^  input / { name = $$2; sub(/;$$/, "", name); inputs[name] = 1; $(VIRUS_UNTRACED); next } \
	  /^  (wire|reg) / { name = $$2; sub(/;$$/, "", name); \
	    if ((name in inputs) || name ~ /^_[0-9]+_$$/) { $(VIRUS_UNTRACED); next } } \
	  { print }' $@.tmp > $@
	@rm -f $@.tmp

# each netlist with its wires untraced, rewritten only when it changes, since
# other runs touch the final netlists
$(VIRUS_GATE)/tile.v: $(VIRUS_TILE_NETLIST)
$(VIRUS_GATE)/top.v: $(VIRUS_TOP_NETLIST)
$(VIRUS_GATE)/tile.v $(VIRUS_GATE)/top.v: $(VIRUS_GATE)/netlists.txt
	@mkdir -p $(@D)
	awk '/^ wire / { if (!off) print "/*verilator tracing_off*/"; off = 1; print; next } \
	  off { print "/*verilator tracing_on*/"; off = 0 } { print }' $(filter %.v,$^) > $@.tmp
	@cmp -s $@.tmp $@ && rm $@.tmp || mv $@.tmp $@

# rebuilt when the netlists named change
$(VIRUS_GATE)/netlists.txt: virus-netlists
	@mkdir -p $(@D)
	@echo "$(VIRUS_GATE_NETLISTS)" | cmp -s - $@ || echo "$(VIRUS_GATE_NETLISTS)" > $@

# the C++ is compiled at -O0, since at -Os its build takes far longer than the run it saves
$(VIRUS_GATE)/mau_top_tb: $(VIRUS_GATE_SOURCES) $(SIM_CELLS) $(SIM_TB)
	$(call sim_build,$(VIRUS_GATE),$(VIRUS_GATE_SOURCES),--trace-saif --trace-underscore --no-trace-params \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0")

# the bench's virus run over the last VIRUS_WINDOW_CYCLES cycles of traffic; the bench opens its window
# on +vcd=, which here names a SAIF
$(VIRUS_GATE)/window.saif: $(VIRUS_GATE)/mau_top_tb
	@rm -f $@ $(VIRUS_GATE)/start.saif $(VIRUS_GATE)/run_*.saif
	timeout $(VIRUS_GATE_TIMEOUT) $< +test=virus +seed=1 +vcd=$(VIRUS_GATE)/run_window.saif \
	  +dump_start=$(VIRUS_GATE)/run_start.saif +dump_cycles=$(VIRUS_WINDOW_CYCLES) $(SIM_PERIOD) \
	  > $(VIRUS_GATE)/virus.log 2>&1 || true
	@grep -E '^(FIGURE dump|note: dump|note: [0-9]+ vectors followed|BENCH|- Verilator: \$$finish)' $(VIRUS_GATE)/virus.log || true
	@grep -q '^BENCH PASS' $(VIRUS_GATE)/virus.log || \
	  { echo "VIRUS FAIL: the bench did not pass, see $(VIRUS_GATE)/virus.log"; exit 1; }
	@mv $(VIRUS_GATE)/run_start.saif $(VIRUS_GATE)/start.saif
	@mv $(VIRUS_GATE)/run_window.saif $@

$(VIRUS_SAIF): $(VIRUS_GATE)/window.saif checks/virus_activity.py
	$(PYTHON) checks/virus_activity.py saif --start $(VIRUS_GATE)/start.saif --window $< \
	  --log $(VIRUS_GATE)/virus.log --tile-netlist $(VIRUS_TILE_NETLIST) --top-netlist $(VIRUS_TOP_NETLIST) \
	  --cells $(VIRUS_GATE)/cells.v $(SIM_CELLS) --out $@

virus-activity: $(VIRUS_SAIF)
	$(VIRUS_GATE_CHECK) --saif $(VIRUS_SAIF) --work $(VIRUS_GATE)/report --out $(VIRUS_GATE)/activity.txt

# a SAIF of the tile's ports alone must fail on its annotated share
VIRUS_SHARE_CASE := $(VIRUS)/case_share

virus-case-share: $(VIRUS_GATE)/cells.v
	@rm -rf $(VIRUS_SHARE_CASE) && mkdir -p $(VIRUS_SHARE_CASE)
	$(PYTHON) tests/cases/virus_ports_only.py $(VIRUS_TILE_NETLIST) $(VIRUS_SHARE_CASE)/ports.saif
	@if $(VIRUS_GATE_CHECK) --saif $(VIRUS_SHARE_CASE)/ports.saif --levels tile --work $(VIRUS_SHARE_CASE) \
	    --out $(VIRUS_SHARE_CASE)/activity.txt > $(VIRUS_SHARE_CASE)/report.out 2>&1; then \
	  cat $(VIRUS_SHARE_CASE)/report.out; echo "CASE FAIL: virus-activity passes a SAIF of the tile's ports alone"; exit 1; \
	fi
	@grep -qE '^VIRUS-ACTIVITY FAIL: .*tile: [0-9.]+% of pins annotated, under 95' $(VIRUS_SHARE_CASE)/report.out || \
	  { cat $(VIRUS_SHARE_CASE)/report.out; echo "CASE FAIL: virus-activity failed, but not on the annotated share"; exit 1; }
	@cat $(VIRUS_SHARE_CASE)/report.out
	@echo "CASE PASS: virus-activity fails on a SAIF of the tile's ports alone"

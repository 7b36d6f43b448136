VIRUS := $(BUILD)/virus
VIRUS_DUMP_CYCLES ?= 2000
VIRUS_INSTANCES := u_stage0 dut
virus_scope_u_stage0 := mau_top_tb.dut.u_stage0
virus_scope_dut := mau_top_tb.dut
VIRUS_VCDS := $(foreach instance,$(VIRUS_INSTANCES),$(VIRUS)/$(instance).vcd)

VIRUS_ICG_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
VIRUS_REQUIRE_NETLISTS ?=

# named by absolute path, so that no rule of the flow builds them
VIRUS_TILE_NETLIST := $(abspath $(BUILD))/tile/7_eco.v
VIRUS_TOP_NETLIST := $(abspath $(BUILD))/top/7_eco.v

VIRUS_ACTIVITY = $(PYTHON) checks/virus_activity.py --rtl-lists $(VIRUS)/rtl \
  --annotation-script checks/vcd_annotation.tcl --libs "$(LIBS_TT)"

.PHONY: virus virus-report virus-case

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

# Verilator ignores $dumpoff, so the dump runs on to the end of the bench and
# is cut after the window's last edge
$(VIRUS)/%.vcd: $(VIRUS)/%/mau_top_tb
	@rm -f $(VIRUS)/$*/run.vcd
	timeout 600 $< +test=virus +seed=1 +vcd=$(VIRUS)/$*/run.vcd +dump_cycles=$(VIRUS_DUMP_CYCLES) $(SIM_PERIOD) \
	  > $(VIRUS)/$*/virus.log 2>&1 || true
	@grep -q '^BENCH PASS' $(VIRUS)/$*/virus.log || \
	  { tail -n 20 $(VIRUS)/$*/virus.log; echo "VIRUS FAIL: the bench did not pass, see $(VIRUS)/$*/virus.log"; exit 1; }
	@end=$$(sed -n 's/^FIGURE dump_end_ps //p' $(VIRUS)/$*/virus.log); \
	[[ -n "$$end" && -s $(VIRUS)/$*/run.vcd ]] || { echo "VIRUS FAIL: no dump in $(VIRUS)/$*"; exit 1; }; \
	awk -v end=$$end '/^#[0-9]+$$/ && substr($$0, 2) + 0 > end { exit } { print }' $(VIRUS)/$*/run.vcd > $@.tmp; \
	[[ "$$(grep '^#[0-9]' $@.tmp | tail -n 1)" == "#$$end" ]] || { echo "VIRUS FAIL: no edge at $$end ps in the dump"; exit 1; }
	@mv $@.tmp $@
	@rm -f $(VIRUS)/$*/run.vcd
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

# a dump in which nothing changes must fail
VIRUS_CASE := tests/cases/virus_empty
VIRUS_CASE_OUT := $(VIRUS)/case

virus-case: $(VIRUS)/rtl/registers.txt
	@rm -rf $(VIRUS_CASE_OUT) && mkdir -p $(VIRUS_CASE_OUT)
	@if $(VIRUS_ACTIVITY) --tile-vcd $(VIRUS_CASE)/u_stage0.vcd --dut-vcd $(VIRUS_CASE)/dut.vcd \
	    --out $(VIRUS_CASE_OUT)/activity.txt > $(VIRUS_CASE_OUT)/report.out 2>&1; then \
	  cat $(VIRUS_CASE_OUT)/report.out; echo "CASE FAIL: virus-report passes $(VIRUS_CASE)"; exit 1; \
	fi
	@grep -qE '^VIRUS-ACTIVITY FAIL: .*no value changes' $(VIRUS_CASE_OUT)/report.out || \
	  { cat $(VIRUS_CASE_OUT)/report.out; echo "CASE FAIL: virus-report failed, but not on the unchanging dump"; exit 1; }
	@cat $(VIRUS_CASE_OUT)/report.out
	@echo "CASE PASS: virus-report fails on $(VIRUS_CASE)"

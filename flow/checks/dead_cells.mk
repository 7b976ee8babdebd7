# ============================================================================
# dead_cells.mk : standard cells whose outputs drive nothing
# ============================================================================
# Included after flow/common/stages.mk, whose PYTHON and LIBS_SS it uses.
# The synthesized netlist of a level is counted before its floorplan
# starts, so that a netlist with such cells stops the flow; the routed
# netlists are counted among the project's own checks. Each count writes
# build/LEVEL/reports/dead_cells_NETLIST.txt, a list of the cells found.

.PHONY: dead-cells dead-cells-synth dead-cells-routed dead-cells-bad

DEAD_LEVELS := fm_slice flamenco_fm

dead-cells: dead-cells-synth dead-cells-routed
dead-cells-synth: $(DEAD_LEVELS:%=build/%/reports/dead_cells_1_synth.pass)
dead-cells-routed: $(DEAD_LEVELS:%=build/%/reports/dead_cells_6_final.pass)

build/%/reports/dead_cells_1_synth.pass: build/%/1_synth.v flow/checks/dead_cells.py $(LIBS_SS)
	@mkdir -p $(dir $@)
	@$(PYTHON) flow/checks/dead_cells.py $* $< build/$*/reports/dead_cells_1_synth.txt $(LIBS_SS)
	@touch $@

build/%/reports/dead_cells_6_final.pass: build/%/6_final.v flow/checks/dead_cells.py $(LIBS_SS)
	@mkdir -p $(dir $@)
	@$(PYTHON) flow/checks/dead_cells.py $* $< build/$*/reports/dead_cells_6_final.txt $(LIBS_SS)
	@touch $@

# The floorplan waits for the count of the synthesized netlist.
build/fm_slice/2_1_floorplan.odb: | build/fm_slice/reports/dead_cells_1_synth.pass
build/flamenco_fm/2_1_floorplan.odb: | build/flamenco_fm/reports/dead_cells_1_synth.pass

# ----------------------------------------------------------------------------
# Negative test
# ----------------------------------------------------------------------------
# Each case gives the script a broken netlist, made from the slice's
# synthesized netlist, and passes only when the script fails with the
# expected line: one inverter added that drives a net nothing reads, a
# missing netlist, and a statement that is not an instance.
DEAD_BAD       := build/dead_cells_bad
DEAD_BAD_CASES := unread missing unparsed

$(DEAD_BAD)/unread.v: build/fm_slice/1_synth.v
	@mkdir -p $(dir $@)
	@sed 's/^endmodule/  INVx1_ASAP7_75t_R dead_probe (.A(clk), .Y(dead_probe_y));\nendmodule/' $< > $@
$(DEAD_BAD)/unparsed.v: build/fm_slice/1_synth.v
	@mkdir -p $(dir $@)
	@sed 's/^endmodule/  always @(posedge clk) dead_probe <= 1;\nendmodule/' $< > $@

dead_bad_netlist_unread   = $(DEAD_BAD)/unread.v
dead_bad_netlist_missing  = $(DEAD_BAD)/no_such_netlist.v
dead_bad_netlist_unparsed = $(DEAD_BAD)/unparsed.v
dead_expect_unread   = FAIL dead_cells fm_slice: 1 standard cells drive nothing, first dead_probe
dead_expect_missing  = FAIL dead_cells fm_slice: netlist $(DEAD_BAD)/no_such_netlist.v cannot be read
dead_expect_unparsed = FAIL dead_cells fm_slice: unparsed statement: always

.PHONY: $(DEAD_BAD_CASES:%=dead-cells-bad-%)
dead-cells-bad: $(DEAD_BAD_CASES:%=dead-cells-bad-%)
dead-cells-bad-unread: $(DEAD_BAD)/unread.v
dead-cells-bad-unparsed: $(DEAD_BAD)/unparsed.v

$(DEAD_BAD_CASES:%=dead-cells-bad-%): dead-cells-bad-%: flow/checks/dead_cells.py $(LIBS_SS)
	@mkdir -p $(DEAD_BAD)
	@log=$(DEAD_BAD)/$*.log; \
	if $(PYTHON) flow/checks/dead_cells.py fm_slice $(dead_bad_netlist_$*) $(DEAD_BAD)/$*.txt $(LIBS_SS) > $$log 2>&1; then \
	    echo "dead-cells-bad: $*: the broken input passed, log $$log"; exit 1; \
	fi; \
	if ! grep -q "^$(dead_expect_$*)" $$log; then \
	    tail -n 20 $$log; echo "dead-cells-bad: $*: failed for another reason, log $$log"; exit 1; \
	fi; \
	grep "^FAIL" $$log | sed "s/^/dead-cells-bad: $*: /"

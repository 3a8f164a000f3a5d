# the register port's unit bench on bad copies of the port
# Each copy runs through the unit rule of tools/tools.mk, in a folder of its
# own whose tb/unit/ holds a file list with the copy in place of the RTL.
PORT_BAD_BUILD = $(BUILD)/unit_port_bad
PORT_BAD_CASES = start_without_ack restart_short

# the edit of each copy, and an error that its bench run must give
PORT_BAD_EDIT_start_without_ack = s/assign start = request_sync \& ~ack_sync \& /assign start = request_sync \& /
PORT_BAD_EDIT_restart_short = s/restart_delay <= 4'd12;/restart_delay <= 4'd7;/
PORT_BAD_ERROR_start_without_ack = INJECT read 0000515c after the core reset, expected 0
PORT_BAD_ERROR_restart_short = table request while reg_ack is high

# $(call port_bench_list,run folder,rtl copy)
port_bench_list = rm -rf $(1)/tb $(1)/unit && mkdir -p $(1)/tb/unit \
	&& sed -e 's|^rtl/register_port.sv$$|$(2)|' -e 's|^rtl/|$(CURDIR)/rtl/|' -e 's|^tb/|$(CURDIR)/tb/|' \
		tb/unit/register_port_tb.f > $(1)/tb/unit/register_port_tb.f \
	&& grep -qx "$(2)" $(1)/tb/unit/register_port_tb.f

# $(call port_bench,run folder): must end on BENCH PASS
port_bench = $(MAKE) --no-print-directory -C $(1) -f $(CURDIR)/tools/tools.mk BUILD=$(1) unit-register_port_tb

.PHONY: unit-port-bad unit-port-bad-control unit-port-bad-short_reset $(addprefix unit-port-bad-,$(PORT_BAD_CASES))
unit-port-bad: unit-port-bad-control unit-port-bad-short_reset $(addprefix unit-port-bad-,$(PORT_BAD_CASES))
	@echo "the register port's unit bench fails on every bad copy as expected"

# the same harness on an unedited copy, which must pass
unit-port-bad-control:
	mkdir -p $(PORT_BAD_BUILD)/control
	cp rtl/register_port.sv $(PORT_BAD_BUILD)/control/register_port.sv
	$(call port_bench_list,$(PORT_BAD_BUILD)/control,$(PORT_BAD_BUILD)/control/register_port.sv)
	$(call port_bench,$(PORT_BAD_BUILD)/control)

$(addprefix unit-port-bad-,$(PORT_BAD_CASES)): unit-port-bad-%:
	mkdir -p $(PORT_BAD_BUILD)/$*
	sed -e "$(PORT_BAD_EDIT_$*)" rtl/register_port.sv > $(PORT_BAD_BUILD)/$*/register_port.sv
	! cmp -s rtl/register_port.sv $(PORT_BAD_BUILD)/$*/register_port.sv
	$(call port_bench_list,$(PORT_BAD_BUILD)/$*,$(PORT_BAD_BUILD)/$*/register_port.sv)
	! $(call port_bench,$(PORT_BAD_BUILD)/$*) > $(PORT_BAD_BUILD)/$*/make.log 2>&1
	grep -q "^BENCH FAIL" $(PORT_BAD_BUILD)/$*/unit/register_port_tb.log
	! grep -q "^BENCH PASS" $(PORT_BAD_BUILD)/$*/unit/register_port_tb.log
	grep -m 1 -F "$(PORT_BAD_ERROR_$*)" $(PORT_BAD_BUILD)/$*/unit/register_port_tb.log

# A bad input rather than a bad copy: the bench's register-port reset sweep at
# a clk of 20 ns with a reset of one reg_clk cycle, shorter than the four clk
# periods that the Interface chapter (Resets) asks for, so a request raised at
# once after the reset must be acknowledged with the cut write's result.
PORT_SHORT_RESET_EDIT = s/sweep_cut_then_request(10.0, 3);/sweep_cut_then_request(10.0, 1);/
PORT_SHORT_RESET_ERROR = source write after a register-port reset not carried out

unit-port-bad-short_reset:
	mkdir -p $(PORT_BAD_BUILD)/short_reset
	sed -e "$(PORT_SHORT_RESET_EDIT)" tb/unit/register_port_tb.sv > $(PORT_BAD_BUILD)/short_reset/register_port_tb.sv
	! cmp -s tb/unit/register_port_tb.sv $(PORT_BAD_BUILD)/short_reset/register_port_tb.sv
	rm -rf $(PORT_BAD_BUILD)/short_reset/tb $(PORT_BAD_BUILD)/short_reset/unit && mkdir -p $(PORT_BAD_BUILD)/short_reset/tb/unit
	sed -e 's|^tb/unit/register_port_tb.sv$$|$(PORT_BAD_BUILD)/short_reset/register_port_tb.sv|' -e 's|^rtl/|$(CURDIR)/rtl/|' -e 's|^tb/|$(CURDIR)/tb/|' \
		tb/unit/register_port_tb.f > $(PORT_BAD_BUILD)/short_reset/tb/unit/register_port_tb.f
	grep -qx "$(PORT_BAD_BUILD)/short_reset/register_port_tb.sv" $(PORT_BAD_BUILD)/short_reset/tb/unit/register_port_tb.f
	! $(call port_bench,$(PORT_BAD_BUILD)/short_reset) > $(PORT_BAD_BUILD)/short_reset/make.log 2>&1
	grep -q "^BENCH FAIL" $(PORT_BAD_BUILD)/short_reset/unit/register_port_tb.log
	! grep -q "^BENCH PASS" $(PORT_BAD_BUILD)/short_reset/unit/register_port_tb.log
	grep -m 1 -F "$(PORT_SHORT_RESET_ERROR)" $(PORT_BAD_BUILD)/short_reset/unit/register_port_tb.log

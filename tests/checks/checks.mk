# Simulation checks of the tracker loop, the symbol latency and the four-state reset

.PHONY: check-loop check-latency check-reset4

check-loop check-latency check-reset4:
	tests/checks/run_checks.sh $(@:check-%=%)

# Reset domains of the elaborated RTL. CHECK_RTL_FROM names a folder whose
# files replace the design files of the same name.
RESET_DOMAINS := $(PYTHON) tests/checks/reset_domains.py --clock clk_core=rst_core_n --clock clk_cfg=rst_cfg_n \
  --static test_mode

.PHONY: check-reset-domains check-reset-domains-bad

check-reset-domains:
	$(RESET_DOMAINS) --design design.json $(if $(CHECK_RTL_FROM),--rtl-from $(CHECK_RTL_FROM)) \
	  --out $(BUILD)/checks/reset_domains

# Must fail: a clk_core register is cleared from a synchronizer of rst_cfg_n
check-reset-domains-bad:
	$(RESET_DOMAINS) --top reset_domains_bad --out $(BUILD)/checks/reset_domains_bad \
	  tests/cases/reset_domains_bad/reset_domains_bad.sv

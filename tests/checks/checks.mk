# Simulation checks of the tracker loop, the symbol latency and the four-state reset

.PHONY: check-loop check-latency check-reset4

check-loop check-latency check-reset4:
	tests/checks/run_checks.sh $(@:check-%=%)

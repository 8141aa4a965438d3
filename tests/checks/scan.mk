# Scan shift simulation of the placed database

SCAN_ODB ?= build/demod/3_place.odb
SCAN_NETLIST ?=

.PHONY: check-scan

# SCAN_NETLIST simulates another netlist against the database's chains.
check-scan:
	tests/checks/scan_shift.sh $(SCAN_ODB) $(SCAN_NETLIST)

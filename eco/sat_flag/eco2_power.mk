# Power ratios and electromigration of ECO 2's layout, in folders of their own
ECO2_VIEWS ?= build/views-eco2
ECO2_POWER := build/checks-power-eco2

.PHONY: eco2-power-ratios eco2-em-check

# The release's power check on ECO 2's final netlist and DEF, with the patched RTL and testbench and
# the parasitics of ECO 2's views. The views are made by their own target (make eco2-views), never
# from here. Their DEF must be the layout's, and their SPEFs newer than it, because a rerun of the ECO
# leaves the views of the previous layout in place.
eco2-power-ratios: $(ECO_SOURCES)/design.json
	@cmp -s $(ECO2_VIEWS)/fluorite.def $(ECO2_RESULTS)/6_final.def || { \
	    echo "FAIL $(ECO2_VIEWS) is not of the layout in $(ECO2_RESULTS): make eco2-views"; exit 1; }
	@for corner in slow typ; do \
	    test $(ECO2_VIEWS)/fluorite_$$corner.spef -nt $(ECO2_VIEWS)/fluorite.def || { \
	        echo "FAIL $(ECO2_VIEWS)/fluorite_$$corner.spef is missing or older than the views' DEF"; exit 1; }; \
	done
	$(MAKE) --no-print-directory power-ratios POWER=$(ECO2_POWER) POWER_RESULTS=$(ECO2_RESULTS) \
	    POWER_DESIGN=$(ECO_SOURCES)/design.json VIEWS=$(ECO2_VIEWS) POWER_PENDING=eco2_power

# Electromigration on the currents of ECO 2's sign-off, which names ECO 2's DEF
eco2-em-check: EM_IR = build/signoff/fluorite-eco2/ir
eco2-em-check:
	$(MAKE) --no-print-directory em-check EM_IR=$(EM_IR) EM_CONFIG=signoff/fluorite-eco2.toml \
	    EM_BUILD=build/checks-em-eco2

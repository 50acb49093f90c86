# Cycle-for-cycle comparison of release 2.0 with release 1.4 at every output port
# Included by the Makefile (include tests/cycles/cycles.mk). Both targets
# write the 1.4 and 2.0 sources first, and the script copies them before it
# runs, so a later make speed-sources changes no run under way. Each
# simulation runs alone on one of CYCLES_THREADS CPUs (at most 4), so the
# simulator gets one thread.
CYCLES_THREADS ?= 4
CYCLES_VARIANT_PATCH ?= tests/cases/registered_stream_output/qpa_stream_out.patch
.PHONY: check-cycles check-cycles-faults
check-cycles check-cycles-faults: SIM_THREADS := 1

check-cycles: eco-14-sources speed-sources
	$(CHECK_ENV) python3 tests/cycles/compare_ports.py --threads $(CYCLES_THREADS)

# The same comparison on a 2.0 copy whose stream output leaves a register one
# cycle later, which the bench passes: it passes when the comparison fails on
# the ports alone
check-cycles-faults: eco-14-sources speed-sources
	$(CHECK_ENV) python3 tests/cycles/compare_ports.py --threads $(CYCLES_THREADS) \
	  --patch $(CYCLES_VARIANT_PATCH) --reject "registered stream output"

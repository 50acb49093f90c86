# Element array back end, low-power base

# Early branches
# Each SRAM has a clock gate of its own in its wrapper, which takes the
# place of the buffer at the SRAM's clock pin on the early branch.
set sram_clock_gate u_clock_gate.u_icg

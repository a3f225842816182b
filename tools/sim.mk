# Simulator command line of the sign-off checks' own benches

ifndef SIM_MK
SIM_MK := 1

include tools/tools.mk

# Four-state run from an unknown start: $(SIM_FOUR_STATE) TOP FILES... PLUSARGS...
# The same line runs RTL and netlists, whose kit cell models are simulated
# without their specify blocks. The bench decides pass or fail and prints it.
SIM_FOUR_STATE = $(SIM) sim --threads $(THREADS) --timescale 1ns/1ps -nospecify -DFUNCTIONAL --top

endif

# Tool command line of the side-by-side runs, included by checks/compare.mk

# The simulator builds on every core unless told otherwise. Four runs go side
# by side, so each one builds on a single thread.
SIM_FOUR_STATE_SHARED = $(if $(SIM_FOUR_STATE),$(SIM_FOUR_STATE) --build-threads 1)

# Router options for the ECO's timing repair. The router weighs area against
# slack and stops early on a small patch; this lets it size and rebuild the
# new cones as far as timing needs.
set_opt_config -area_per_period 30

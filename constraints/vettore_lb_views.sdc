# FUNCTIONAL MODE WITHOUT DRIVERS
# The timing model counts an input's driving cell into every arc, the clock ports' too, and the top then
# times its own drivers on top of that. Every set_driving_cell of the functional constraints is skipped
# while they are read, so each port keeps an ideal edge and the model's tables take the real slew.
rename set_driving_cell functional_set_driving_cell
proc set_driving_cell {args} {}
source constraints/vettore_lb_func.sdc
rename set_driving_cell {}
rename functional_set_driving_cell set_driving_cell

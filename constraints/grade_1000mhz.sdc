# 1.0 GHZ GRADE
# Read ahead of func.sdc and shift.sdc: the core clock at 1.0 ns at SS. The
# receive clock follows the link rate and the port budgets stay in ps, as in
# the 900 MHz grade; the scan ports' share and the bounds on crossings and
# asynchronous inputs follow the core period in those files.
set ::core_period 1000

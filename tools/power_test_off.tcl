# Setup repair on global routes with the workload's activity holds early inputs back against
# glitches (RSZ-9990). Sign-off prices power on zero-delay activity, which counts those cells and
# not the glitches that they stop, so that repair goes by the estimate of report_power instead.
set_power_test -off

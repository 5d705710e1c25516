# laypnr's repair goes by the worst end and stops where that one can't be
# met. The top's flow also times the shift paths at the functional period,
# and scan_en can't reach the early clocked lane input registers in one such
# period, so the repair closes every other end that it can reach instead.
set_opt_config -close_reachable 1

# KIT LIBERTY
# The ECO build is timed, repaired and signed off on the kit's own
# standard-cell Liberty, revision 0.1.4. The flow platform keeps revision
# 0.1.3, on which the frozen build stays. make eco-kit stops when the kit's
# files carry another revision, and lists the files it read.
ECO_LIBERTY          = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
ECO_LIBERTY_REVISION = 0.1.4
ECO_SRAM_LIBERTY     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
ECO_SRAM_lane_pair   = RM_IHPSG13_1P_256x16_c2_bm_bist
ECO_SRAM_driggs_tsc  = RM_IHPSG13_1P_256x32_c2_bm_bist

# SLACK TARGETS
# Setup and hold slack in ns that each level keeps in the ECO's own timing,
# in every mode and corner, above sign-off's zero. The port registers of
# the top stay within 0.47 ns of the reference's clock arrival (sign-off's
# bound is 0.5 ns), and the partition's register clock pins within 140 ps of
# slew at the typical corner (sign-off's bound is 150 ps). The partition's
# views are written from sign-off's extraction, so the minimum period that
# they give the top is 7.5 ns less the partition's own setup slack.
ECO_TARGETS_lane_pair  = ECO_SETUP_TARGET=0.03 ECO_HOLD_TARGET=0.02 $(ECO_RECOVERY) ECO_ABSORB="$(ECO_ABSORB)"
ECO_TARGETS_driggs_tsc = ECO_SETUP_TARGET=0.03 ECO_HOLD_TARGET=0.02 ECO_PORT_SKEW=0.47 $(ECO_RECOVERY) ECO_ABSORB="$(ECO_ABSORB)"

# RECOVERY
# A banned buffer is removed where its paths keep 0.15 ns of setup and
# 0.08 ns of hold beyond the margins, about what a weakest buffer's delay is
# at the slow and the fast corner. The same holds for a hold buffer of the
# ECO's own that the extracted wires show to be more than a path needs
# (ECO_TRIM_HOLD), and for an absorbed inverter, whose driver's paths must
# also keep the delay of the loads that it takes. Paths between registers
# keep 0.03 ns of hold slack for flat timing (ECO_FLAT_HOLD_TARGET).
ECO_RECOVERY = ECO_RECOVER=1 ECO_REMOVAL_SETUP=0.15 ECO_REMOVAL_HOLD=0.08 ECO_TRIM_HOLD=1 ECO_FLAT_HOLD_TARGET=0.03

# In the partition the banned buffers that the first round kept are judged
# again on the second round's extracted wires, and power is recovered there
# a second time (ECO_RETIME). At the top this second pass undid what the
# first round's clock cells had given the scan hop from the falling-edge
# lane flops, which then missed setup.
ECO_TARGETS_lane_pair += ECO_RETIME=1

# INVERTERS
# Patterns of inverter absorption (eco/inverters.tcl), applied in order.
ECO_ABSORB = pair loads driver

# CLOCK POWER
# The partition's clock cells are made weaker (eco/clock_power.tcl) where
# the pins they drive keep 125 ps of slew at the typical corner: 15 ps under
# the bound at which the rounds make a clock driver stronger again, and
# 25 ps under sign-off's 150 ps. Rerouting the resized cells' nets raised
# the worst register clock pin by up to 9 ps in the tries. Two steps at most
# (a third changed one cell). The stage runs at the start of the second
# round, on the first round's routed, extracted and repaired timing, so
# that a path is judged against slack it really has. The trunk of inverters
# above depth 15, where the frozen tree's first buffers sit, is kept, which
# holds the partition's least clock insertion (the timing views' minimum
# clock tree path) where it was; so is the leaf of each register on a port
# path. The port paths' hold buffers are not trimmed.
ECO_CLOCK_POWER ?= ECO_CLOCK_POWER_SLEW=0.125 ECO_CLOCK_POWER_STEPS=2 ECO_CLOCK_POWER_ROUND=2 \
  ECO_CLOCK_POWER_DEPTH=15 ECO_CLOCK_POWER_KEEP=1 ECO_TRIM_PORT_PATHS=0
ECO_TARGETS_lane_pair += $(ECO_CLOCK_POWER)

# SRAM RESET
# The top takes the logic change of the ECO's RTL patch
# eco/rtl/sram_reset.patch (eco/sram_reset.tcl) before its first round.
# With it, trimming the hold buffers of the frame bus outputs left
# fbus_out[52] at 4 ps of hold after the fourth round, so the top keeps the
# hold buffers on port paths as the partition does.
ECO_TARGETS_driggs_tsc += ECO_SRAM_RESET=1 ECO_TRIM_PORT_PATHS=0

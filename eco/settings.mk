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
# Liberty view gives the top a minimum period on core_clk that lies about
# 0.12 ns above 7.5 ns less the partition's own setup slack, so the partition
# keeps 0.15 ns.
ECO_TARGETS_lane_pair  = ECO_SETUP_TARGET=0.15 ECO_HOLD_TARGET=0.02 $(ECO_RECOVERY)
ECO_TARGETS_driggs_tsc = ECO_SETUP_TARGET=0.03 ECO_HOLD_TARGET=0.02 ECO_PORT_SKEW=0.47 $(ECO_RECOVERY)

# RECOVERY
# A banned buffer is removed where its paths keep 0.15 ns of setup and
# 0.08 ns of hold beyond the margins, about what a weakest buffer's delay is
# at the slow and the fast corner. The same holds for a hold buffer of the
# ECO's own that the extracted wires show to be more than a path needs
# (ECO_TRIM_HOLD). Paths between registers keep 0.03 ns of hold slack for
# flat timing (ECO_FLAT_HOLD_TARGET).
ECO_RECOVERY = ECO_RECOVER=1 ECO_REMOVAL_SETUP=0.15 ECO_REMOVAL_HOLD=0.08 ECO_TRIM_HOLD=1 ECO_FLAT_HOLD_TARGET=0.03

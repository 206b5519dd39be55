# Repair margins of the clock tree and global-route stages
#
# They are given on the flow's command line for those two stages only, so
# that the stamps of synthesis, floorplan and placement, which include
# flow/config.mk, stay as they are.
#
# Run 012 judged the routed block at sign-off with 722 data pins over the
# 1.0 ns transition limit at ss_100C_1v60 and setup 0.68 ns short there,
# while the flow had repaired both on placement and global-route parasitics
# with no slew or capacitance margin and 0.05 ns of setup margin; its global
# route ended at -0.02 ns and its routed report at -0.49 ns. Repair now aims
# 20% inside the transition and capacitance limits and 0.3 ns inside the
# period, to leave room for what detailed routing adds.
REPAIR_VARS := SLEW_MARGIN=20 CAP_MARGIN=20 SETUP_SLACK_MARGIN=0.3

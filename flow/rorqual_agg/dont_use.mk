# Cells the top's flow may not use
# The platform sets DONT_USE_CELLS over the design's own list, so it is given
# on the flow's command line (flow/rorqual_agg.mk). DFFHQx4 has no scan twin,
# which keeps Yosys on DFFHQN flops.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*

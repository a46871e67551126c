# ------------------------------------------------------------------
# backend.mk
# Router command of the back-end stages
# ------------------------------------------------------------------

# The back-end stages read the fast libraries beside the slow ones and
# time each as a scene of its own, which the router reports as duplicate
# cells (STA-9719) and as commands that name no scene (STA-1556). The
# router also names the LEF rules that no routing step keeps (DRT-9890):
# density is met by fill and current density is left to the grid check.
# A timing model leaves out the crossing bounds (LPN-0006), which the
# chip times from the block's own constraints.
# Stage hooks hold the router's own checks and steps.
BACKEND_ROUTER = FLOW_HOOKS=tools/backend_hooks.tcl \
    laypnr --no-guess --allow STA-9760,STA-9719,STA-1556,DRT-9890,LPN-0006 -threads 8 -no_splash -exit

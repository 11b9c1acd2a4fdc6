# ============================================================================
# floorplan_pack.py
# Pack and floorplan only, for the reset check
# ============================================================================
#
# Run by nextpnr-ecp5 through --run in place of its own flow, from the
# repository root, so that --write gives the netlist that the placer of the
# full-size run starts from.

ctx.pack()

with open("flow/floorplan.py") as handle:
    exec(handle.read())

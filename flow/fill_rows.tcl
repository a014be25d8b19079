# Fillers and decaps go into the rows before detailed routing, so that the
# router sees their metal; laid after it, decaps can break the spacing to
# wires already there.
filler_placement $::env(FILL_CELLS)
check_placement

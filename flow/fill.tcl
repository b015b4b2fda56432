# DECAP AND FILL
# Every free site takes a decap cell where one fits and a filler elsewhere, ahead of the detailed
# route, so that no wire has to make room for them later.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Barred cells for steps that size

# The stock floorplan and post-placement repair steps size cells without the flow's list.
set_dont_use $::env(DONT_USE_CELLS)

# Barred cells for steps that size

# The stock floorplan, post-placement repair and detailed-route steps size cells without the flow's list.
set_dont_use $::env(DONT_USE_CELLS)

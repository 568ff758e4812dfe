# stages whose stock script sets no bar of its own
set_dont_use $::env(DONT_USE_CELLS)

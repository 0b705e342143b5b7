# The layout tool's options that the speed grade's stages add to the
# released flow

# Setup repair changes only the cells of failing paths. By default, the
# repair before detailed routing sizes every cell together, which took 7,278
# cells of the grade's slice (3,867 to another threshold voltage) for one
# failing endpoint and made hold paths faster.
proc setup_repair_options {} {
  list -few_cells
}

# Top global routing preparation

# Read the constraints again, so that the port budgets count from the mean
# clock arrival and the repair after global routing sees sign-off's limits
set ::clock_tree_built 1
source $::env(TOP_SDC)

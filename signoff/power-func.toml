# Functional power case
# The run named after the workload gives the activity.

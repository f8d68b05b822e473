# Scan shift power case
[power]
workload = "test=shift"

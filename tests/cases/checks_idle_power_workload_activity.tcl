# expect: IDLE POWER FAIL idle standard-cell power is 100.00% of the workload's
# The idle run is given the workload's activity in place of its own.
read_saif -scope $::env(SAIF_SCOPE) [file dirname $::env(SAIF)]/workload.saif

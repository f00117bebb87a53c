# DETAILED ROUTE IN STEPS
# The router holds every worker of a batch until the batch ends, so its
# peak follows the area and content of a quarter of the die (route-3). With
# workers of 14 gcells in place of 7, the first iteration of a 32,800-cell
# block took 39% less memory and left fewer violations (route-4), and the
# whole design routed in 39.3 GB where 57 were projected (pass-11). The schedule is the
# router's own, with each worker of fewer than 14 gcells made 14, since a
# later iteration at the old size peaks as high as the first.
# Columns: size, offset, maze iterations, DRC cost, marker cost, fixed
# shape cost, marker decay, rip-up mode (0 near markers, 1 all, 2 near
# markers on the grid), follow guides.
set drt_schedule {
  {7 0 3 8 0 8 0.95 1 1} {7 -2 3 8 8 8 0.95 1 1} {7 -5 3 8 8 8 0.95 1 1}
  {7 0 8 8 32 16 0.95 0 0} {7 -1 8 8 32 16 0.95 0 0} {7 -2 8 8 32 16 0.95 0 0}
  {7 -3 8 8 32 16 0.95 0 0} {7 -4 8 8 32 16 0.95 0 0} {7 -5 8 8 32 16 0.95 0 0}
  {7 -6 8 8 32 16 0.95 0 0} {7 0 8 16 32 24 0.95 0 0} {7 -1 8 16 32 24 0.95 0 0}
  {7 -2 8 16 32 24 0.95 0 0} {7 -3 8 16 32 24 0.95 0 0} {7 -4 8 16 32 24 0.95 0 0}
  {7 -5 8 16 32 32 0.95 0 0} {7 -6 8 16 32 32 0.95 0 0} {7 -3 8 8 32 32 0.95 1 0}
  {7 0 8 32 32 32 0.95 0 0} {7 -1 8 32 32 32 0.95 0 0} {7 -2 8 32 32 80 0.95 0 0}
  {7 -3 8 32 32 80 0.95 0 0} {7 -4 8 32 32 80 0.95 0 0} {7 -5 8 8 32 80 0.95 2 0}
  {7 -6 8 32 32 80 0.95 0 0} {5 -2 8 8 32 80 0.95 1 0} {7 0 8 64 64 80 0.95 0 0}
  {7 -1 8 64 64 80 0.95 0 0} {7 -2 8 64 64 80 0.95 0 0} {7 -3 8 64 64 80 0.95 0 0}
  {7 -4 8 8 32 400 0.95 2 0} {7 -5 8 64 64 400 0.95 0 0} {7 -6 8 64 64 400 0.95 0 0}
  {3 -1 8 8 32 400 0.95 1 0} {7 0 8 128 128 400 0.95 0 0} {7 -1 8 128 128 400 0.95 0 0}
  {7 -2 8 128 128 400 0.95 0 0} {7 -3 8 8 32 400 0.95 2 0} {7 -4 8 128 128 400 0.95 0 0}
  {7 -5 8 128 128 400 0.95 0 0} {7 -6 8 128 128 800 0.99 0 0} {3 -2 8 8 32 800 0.99 1 0}
  {7 0 16 128 128 800 0.99 0 0} {7 -1 16 128 128 800 0.99 0 0} {7 -2 16 8 32 800 0.99 2 0}
  {7 -3 16 128 128 800 0.99 0 0} {7 -4 16 128 128 800 0.99 0 0} {7 -5 16 128 128 800 0.99 0 0}
  {7 -6 16 128 128 800 0.99 0 0} {3 0 8 8 32 800 0.99 1 0} {7 0 32 256 256 800 0.999 0 0}
  {7 -1 32 8 32 800 0.999 2 0} {7 -2 32 256 256 800 0.999 0 0} {7 -3 32 256 256 800 0.999 0 0}
  {7 -4 32 256 256 800 0.999 0 0} {7 -5 32 256 256 800 0.999 0 0} {7 -6 32 256 256 800 0.999 0 0}
  {3 -1 8 8 32 800 0.999 1 0} {7 0 64 8 32 800 0.999 2 0} {7 -1 64 512 512 800 0.999 0 0}
  {7 -2 64 512 512 800 0.999 0 0} {7 -3 64 512 512 800 0.999 0 0} {7 -4 64 512 512 800 0.999 0 0}
  {7 -5 64 512 512 800 0.999 0 0} {7 -6 64 512 512 800 0.999 0 0}
}
set drt_worker_size 14

proc route_in_steps {drc_report} {
  global drt_schedule drt_worker_size
  detailed_route -single_step_dr -output_drc $drc_report -verbose 1
  set iteration 0
  foreach step $drt_schedule {
    lset step 0 [expr {max([lindex $step 0], $drt_worker_size)}]
    set start [clock seconds]
    drt::detailed_route_step_drt {*}$step
    set violations [drt::detailed_route_num_drvs]
    puts "detail route: iteration $iteration ($step) left $violations violations in [expr {[clock seconds] - $start}] s"
    incr iteration
    if {$violations == 0} break
  }

  # In pass-11 the end step stopped on a corrupted instance name (DRT-0297)
  # while it stored the pin access points, after the wires. The caller
  # checks that every net is wired before it keeps the database.
  if {[catch {drt::step_end} message]} {
    puts "detail route: the end step failed: $message"
  }
}

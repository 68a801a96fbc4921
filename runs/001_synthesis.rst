001 First synthesis and the engine count
.. list-table::
   :header-rows: 1

   * - unit
     - logic cells
     - flops
     - planned cells
   * - despread_engine (each of four)
     - 2,481 to 2,625
     - 794
     - 4,500
   * - chan_est
     - 9,284
     - 2,139
     - 4,000
   * - finger_sched
     - 5,658
     - 1,099
     - 2,500
   * - sir_tpc
     - 4,738
     - 876
     - 2,500
   * - burst_track
     - 4,270
     - 726
     - 3,000
   * - ctl_decode, window_writer, smp_capture, resets, top
     - 1,828
     - 694
     - 2,000
   * - total
     - 36,073
     - 8,710
     - 32,000

The engines came out at about 55% of their estimate, and chan_est at more
than twice its own. Most of chan_est is the 16-word by 96-bit estimate queue
(1,536 flops and its read multiplexer), which the hold-off allowance in the
interface specification needs. finger_sched and sir_tpc carry per-group
registers (active and shadow entries, noise and energy sums) that the
estimate left out.

With ENGINES set to 3 the same flow gave 31,314 logic cells and 10 SRAMs
(``synth_units_engines3.txt``, taken from the RTL of about one hour earlier,
with the package changed in a scratch copy). Three engines would be nearer the
32,000 estimate. We keep four, because the specification's scope fixes eleven
SRAMs and its function carries 16 users bursting at once on 128 fingers. The
count with four engines is 13% over the estimate, and well under the locked
ceiling of 64,000. No logic was added or removed to move the count.

R15: the top on the slice of R14, stopped at global route
=========================================================

Command: ``make -k top-final TOP_THREADS=8`` at commit 14910d0 (the make of
that commit, before the content keys), on the slice views of R14.

Stages to the clock tree
------------------------

::

  3_place.odb 246.34 s, 4_stitch.odb 35.35 s
  scan enable: 31 buffers removed, 1445 loads (seven branches)
  scan clock: 10 repeaters over 370.4 um to 1 loads

The first tree had a spread of 201.4 ps at SS: one band flop
(``u_rpf_check.data[16]``, in the die's south-west corner) hung behind a
repeater that placement's repair had put on the clock net (845 ps), and two
spine flops on trunk nets (670 ps). A first fix moved every flop more than
50 ps from the median and loaded one leaf net with 60 flops (818 ps); it was
stopped. The committed fix moves only flops that the builder left on a trunk
net or behind a repeater (three here) to the nearest leaf net::

  balanced     slow: top flops 701.9 to 776.5 ps (mean 725.6), slice registers 765.4 to 773.1 ps (mean), spread 74.6 ps
  balanced     fast: top flops 355.3 to 410.6 ps (mean 371.5), slice registers 404.0 to 423.5 ps (mean), spread 68.2 ps
  shift    repaired   setup WNS   227.0 ps, TNS       0.0 ps (SS)   hold WNS    15.0 ps, TNS       0.0 ps (FF)
  func     repaired   setup WNS    77.1 ps, TNS       0.0 ps (SS)   hold WNS    15.0 ps, TNS       0.0 ps (FF)

Global route
------------

The router did not converge. After 50 extra iterations (about 55 minutes) it
took the non-default rules off clock nets and started over; the run was then
stopped. A separate route of the same database with two extra iterations and
``-allow_congestion`` gave::

  M2              403343        105476           26.15%             3 /  1 / 3825
  M3              666313        245484           36.84%             1 /  4 / 33607
  M5              599833        137715           22.96%             1 /  4 / 2563
  Total          3175523        648170           20.41%             8 / 13 / 42474

The overflow lies in the lower row of slices and the spine between them (y 40
to 200 um, x 60 to 140 um), in gcells over the slices where every layer but M7
is blocked. The nets with the most overflowing gcells are the records of MBIST
(``mbist_fail_addr`` and ``mbist_fail`` of the middle slices, 124 nets), which
run to the TAP at the band's west end, long-wire repeater chains that
placement's repair dropped into the gaps between slices and the band, and the
scan inputs from the west edge to the far slices. Every such net must reach the
band through the 12 um spine, the only vertical channel between the columns.

The same scripts on R06's views (R12) needed 7 extra iterations and ended with
no overflow, so the top's routing is close to its limit here; placement's
repeaters were 3,046 against 2,471 in R12. A run with the M3 adjustment at
0.15 and M4 to M7 at 0.1 was also stopped, at 18 extra iterations. What would
relieve the spine (registering the MBIST records at the slices' spine edge, or
keeping repair's repeaters out of the slices' shadow) needs a change of the
floorplan or the flow that this session did not make.

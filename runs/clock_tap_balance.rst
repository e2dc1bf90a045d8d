.. ============================================================================
.. clock_tap_balance.rst : tap balance and port pads in the top's ECO
.. ============================================================================

=============================================
R15 Clock tap balance and register port pads
=============================================

R14 left the top with port register skew over its limit at TT and FF, and with
the register port's request registers missing setup at SS and hold at FF in
capture. Both were traced to the clock taps and to the hold pads. The ECO now
moves each tap's balance chain by whole cells from the extracted latency, and
pads narrow port windows with SLVT buffers. The trials ran the ECO stage alone,
at four threads, on R14's routed top (``8_route.odb``) and then on a routed
trial of the 62% outline (153.648 x 126.112 um partitions, 2 um channels).
Slacks are in ps from the layout tool's timer after the finish stage's
extraction, and rest on the typical-only SRAM views.

1 Causes
========

The tree stage balances the taps on placement estimates. After routing, the
extracted clock report of R14 put the taps of the west region and of the first
partition column 22 to 44 ps later than the estimate, and those of the east
columns 13 ps earlier to 11 ps later. Their path runs from the west clock pin
to the die's centre and back, on trunk segments whose extracted delay is
mostly wire, so the error grows with the distance from the centre. The chains
themselves held 2 to 17 cells each.

At the register port, the input budget counts from a reference register
(``u_reg_crossing.transfer_copy[14]``) at the mean arrival, without common-path
credit. In capture at SS the reference arrived at 676 ps (late) and the request
registers at 582 ps (early), and at FF at 400 and 467 ps. Between setup at SS and
hold at FF that leaves a window of about 110 ps of data delay at SS. The ECO's
HB1xp67 pads delay 2.4 times as long at SS as at FF and do not fit it, so the
registers were left with hold misses (R14: -15.1 ps) or setup misses.

2 Fixes
=======

The ECO first reads the extracted clock report of the routed database at SS
and FF (``route_latency_slow.txt`` and ``route_latency_fast.txt``, which also
give the balance cell's delay, 15.97 and 10.61 ps). For each target between the
mean of the core clock's taps and 40 ps above it, each tap takes the number of
cells that brings it nearest at both corners, and the target whose worst tap
lies nearest the resulting mean is kept. Chains change only between their
first cell and the tap, so the trunk nets keep their wires and parasitics.

Hold pads go in as BUFx2 in SLVT wherever an endpoint has under 150 ps of
setup room, and an endpoint that has no room for one more pad gets an SLVT
register (about a third less setup time) before padding stops.

3 Results
=========

The tap deviations and the slacks are given in the following table. The tap figures
come from the ECO's log, and the new ECO's slacks from the finish stage's
extraction.

==========================================  =============  =============  =============
Figure                                      R14 ECO        R14 layout,    62% trial,
                                                           new ECO        new ECO
==========================================  =============  =============  =============
Taps' mean at SS / FF (ps)                  596.7 / 416.0  622.4 / 433.0  641.7 / 447.8
Worst tap from the mean (ps)                61.5           18.3           16.3
Cells added / removed in chains             0 / 0          57 / 18        not counted
Func setup, SS                              +15.7          +15.8          +8.6
Func hold, FF                               +4.1           +2.2           +5.4
Capture setup, SS                           -3.8           +5.5           +2.1
Capture hold, FF                            -12.9          -7.8           -8.2
Shift hold, FF                              +1.3           -3.0           0.0
==========================================  =============  =============  =============

The R14 column gives that run's ECO report; its sign-off read capture setup
-1.6, capture hold -15.1 and shift hold -1.3 at FF. The new
ECO's trials left one request register (``request_valid``, behind an AND4 in
RVT) without setup room for a pad, at -7.8 and -8.2 ps. The SLVT register swap
was added after these trials, and the final layout (R16) is its first run. The
worst tap figures are tap means; the port register skew of each trial was not
run through sign-off.

Tap drift over one second of tape
=================================

Design review row 18 left open whether gain control, the equalizer taps and
the timing loop stay put over a long run, because the testbench runs cover
one track at most. We ran the front end over 300 tracks, about one second of
tape, at nominal speed and at +1% and -1%. The frozen RTL of commit
``3365163`` drifted at every speed. The pair tap and G traded amplitude until
the gain stage clipped, and the timing loop lost lock in the fourth track. We
therefore added a tap leak to ``rdc_lms`` after RTL freeze and made it the
model's default. The rerun with the RTL meets every bound at all three speeds.

::

   make drift       # the design, RTL compared with the model
   make drift-bad   # leak off in the model, and a wrong LMS step

Method
------

The tape generator writes each track like the workload case, 186 blocks with
a 1,500-bit preamble and a 300-bit trailer, with a random start phase, a
tracking offset ramping between two random values within +-0.5 and noise of
0.04. Each track is followed by a head gap of 1,500 cycles, longer than the
drain. Nothing is reset between tracks, so the taps, G and the loop
integrator hold through every gap as in the RTL. One second is 85.2 million
cycles at nominal speed. To draw that in minutes the pulse is read from a
table, which stays within 7e-6 of the exact pulse, far below one ADC count.

The front-end model, with the detector's loss flag that freezes adaptation,
runs in a C transcription for speed. Each run first steps the C code and the
Python model side by side over 400,000 cycles (the first track, its gap and
the start of the second) and compares every register at every edge. In
``drift`` the RTL front end, with the Viterbi detector and deframer for the
loss flag, runs in Verilator on the same samples, and its gain, integrator,
NCO phase and taps are compared with the model at every track end.

At each track end the script records G, every tap, the tap centroid
``sum((k - 8) |c_k|) / sum(|c_k|)`` in T/2 samples (positive is later), G
times the equalizer gain at the PR4 peak (0.125 cycles per sample) and above
the tape's band (0.45), the NCO phase and ``mu``, the integrator and the tape
speed it implies, the sampling phase, the strobes less the bits read, and the
residual over the track. The sampling phase is the mean distance of the
interpolation instants from the recorded bit instants over the last 4,000
bits of the window, with its spread. The script fails when a track end is
outside a bound:

=========================  ========================  ============================
quantity                   bound                     reason
=========================  ========================  ============================
G                          768 to 1,300              above 1,300 the gain stage
                                                     clips 100-count samples
adapted taps and the pair  within +-256              a quarter of the main tap
centroid                   within +-0.5 sample       a quarter bit
loop speed                 within 200 ppm of tape    frequency held
sampling phase             spread at most 0.05 bit,  locked, and no drift of
                           means within 0.10 bit     the phase
                           over the run
strobes less bits read     within +-4                no bits lost
residual                   at most 20 rms            the PR4 level is 256
=========================  ========================  ============================

The frozen RTL
--------------

The first run simulated the RTL of commit ``3365163`` alongside the model,
and the two were equal at all 300 track ends at every speed. The design did
not stay bounded:

::

   nominal: PASS RTL equals the model at all 300 track ends (gain, integrator, NCO phase, every tap)
   nominal: FAIL 1995 bounds exceeded, first: track 1: gain 1816 outside 768 to 1300
   fast:    FAIL 2083 bounds exceeded, first: track 1: gain 1574 outside 768 to 1300
   slow:    FAIL 2083 bounds exceeded, first: track 1: gain 1637 outside 768 to 1300

=====  ===================  ===================  ===================
track  nominal              +1%                  -1%
       G, pair, residual    G, pair, residual    G, pair, residual
=====  ===================  ===================  ===================
1      1,816, -379, 13.6    1,574, -300, 14.1    1,637, -318, 14.5
2      2,173, -418, 13.9    1,760, -370, 15.7    1,826, -391, 16.1
3      1,813, -367, 16.6    1,895, -421, 17.3    1,999, -438, 17.3
4      4,010, -553, 65.8    3,873, -498, 34.8    4,093, -481, 48.6
=====  ===================  ===================  ===================

In the fourth track the sampling phase spreads over the whole bit (0.29 bit
rms) at every speed, the integrator runs to its limit and G stays near 4,095
for most of the second. The taps reach +-950. ``drift-bad`` now repeats this
run in the model alone with the leak off, since the RTL has the leak, and
gives the same figures at every track end.

Cause
-----

The fixed main tap does not fix the amplitude. The pair adds 2c cos(2 pi f)
to the main tap's response, and the outer taps add more, so G and the taps
share the gain in the signal band. Sign-data LMS on the pair and
decision-directed gain control do not settle on the same split, and both
move while the equalized level stays put. Over the first three tracks G times
the equalizer gain at the PR4 peak stays between 0.97 and 1.10 at every
speed, while G rises to as much as 2,173 and the pair falls to as low as
-438. The gain above the band grows with them, to 4.2 to 4.7 by the third
track. Once the largest samples times G/256 pass 511, the gain stage clips
them, the clipped samples lower the equalized level, gain control raises G
further, and the channel falls apart.

The T/2 equalizer also has a response above the tape's band (0.375 cycles per
sample), where there is only noise. With gain control off and no leak, the
outer taps wander there in alternating patterns up to 1,666, the gain above
the band reaches 3.6, the centroid moves between -2.83 and +1.73 samples and
the sampling phase by 0.45 bit, while the residual stays between 12 and 27
rms. That is the drift that row 18 expected. With gain control on it is
overtaken by the faster amplitude runaway.

Fix
---

The adapted taps and the pair leak. At every 32nd strobe that applies an LMS
step, starting with the first after reset, each of them moves by
``-(acc >>> 8)`` in place of its step, a decay of 2^-13 per adapting strobe.
The main tap stays fixed. In ``rdc_lms`` this is a 5-bit count of applied
steps, a register of ``adapt`` beside ``step``, and a select in front of each
accumulator adder that takes the negated tap value (``acc[19:8]``) when the
count is zero. The model has the same leak by default (``leak_shift`` 8,
``leak_period`` 32, ``leak_pair``), and ``leak_shift`` 0 turns it off. The
leak holds the equalizer near its shape, so gain control owns the amplitude,
and it pulls the response above the band back towards zero.

The strength was chosen from model runs at nominal speed with weaker or
partial leaks, made with ``tests/drift/tap_drift.py --speed 0`` and the
options ``--gain-frozen``, ``--outer-leak-only``, ``--leak-shift`` and
``--leak-period``:

==================================  ==========================================
leak                                over 300 tracks at nominal speed
==================================  ==========================================
none, gain control off              centroid -2.83 to +1.73, phase moves
                                    0.45 bit
every 32nd strobe, outer taps only  G 1,730 at track 1, lock lost in track 5
every 256th strobe (2^-16)          G 1,557 at track 1, lock lost in track 2
every 128th strobe (2^-15)          locked, G up to 1,492, centroid to -0.65
every 64th strobe (2^-14)           within the bounds, G up to 1,278
every 32nd strobe (2^-13)           within the bounds, G up to 1,189
==================================  ==========================================

The leak must include the pair. At every 32nd strobe it is four times the
strongest rate that failed, and G keeps 111 below the clipping bound.

Rerun with the RTL
------------------

The front-end unit bench compares the RTL with the model at every edge, at 16
and at 8 taps, and passes with the leak. With the model's leak turned off the
same bench fails at 11,462 of 11,534 cycles, from cycle 72 on, so it sees the
leak. The chained models
then no longer gave the committed servo values of the test cases, so the
cases were written again with ``model/make_cases.py``. Only the six
``.servo.hex`` files changed. The ten testbench runs pass on the new cases at
1,500 cycles per block in the workload run, as do the unit benches and the
model checks.

``drift`` simulates the RTL on every track at all three speeds:

::

   nominal: PASS RTL equals the model at all 300 track ends (gain, integrator, NCO phase, every tap)
   nominal: PASS every track end within the bounds
   fast:    PASS RTL equals the model at all 300 track ends (gain, integrator, NCO phase, every tap)
   fast:    PASS every track end within the bounds
   slow:    PASS RTL equals the model at all 300 track ends (gain, integrator, NCO phase, every tap)
   slow:    PASS every track end within the bounds

Over the 300 track ends of each speed:

============================  ==================  ==================  ==================
quantity                      nominal             +1%                 -1%
============================  ==================  ==================  ==================
G, frozen RTL                 1,813 to 4,095      1,574 to 4,095      1,637 to 4,095
G, with the leak              1,106 to 1,189      1,133 to 1,152      1,140 to 1,160
pair tap, frozen RTL          -950 to -367        -887 to -300        -867 to -318
pair tap, with the leak       -114 to -63         -96 to -81          -97 to -82
largest outer tap             -60                 -46                 -46
centroid (sample)             -0.109 to +0.094    -0.080 to -0.018    -0.072 to -0.006
gain at the PR4 peak          0.993 to 1.014      1.000 to 1.010      1.002 to 1.012
gain above the band           1.155 to 1.360      1.227 to 1.279      1.236 to 1.293
sampling phase (bit)          +0.029 to +0.047    +0.029 to +0.035    +0.031 to +0.037
phase spread, frozen RTL      0.010 to 0.340      0.007 to 0.290      0.008 to 0.290
phase spread, with the leak   0.003 to 0.005      0.004 to 0.005      0.003 to 0.005
loop speed error (ppm)        -48 to +38          -69 to +41          -46 to +39
strobes less bits             -3 to -1            -3 to 0             -2 to 0
residual, frozen RTL          13.6 to 85.0        14.1 to 80.7        14.5 to 78.9
residual, with the leak       11.5 to 13.1        11.9 to 12.7        11.9 to 12.8
============================  ==================  ==================  ==================

Rows without "frozen RTL" are with the leak. Without it the loop speed error
reaches -68,824 to +75,325 ppm and the centroid -2.97 to +1.26, so those rows
are left out. The residual with the leak is lower than without it even at the
first track end. The track ends fall at many NCO phases (``tau`` 298 to
131,015 at nominal speed, ``mu`` 0 to 255 over the three speeds), so the RTL
is not compared at one phase only.

``drift-bad`` must fail both ways, and does. Without the leak every speed
exceeds a bound (1,995, 2,083 and 2,083 track-end faults, as in the frozen
RTL's run), and two tracks with ``lms_shift`` 9 in the model against 8 in the
RTL fail the comparison:

::

   FAIL RTL differs from the model: track 1: RTL [282919, 1183, 944, 112600, ...] against model [282919, 1135, 1120, 112546, ...]

Run times
---------

Each speed runs in its own process, and in ``drift`` with its own simulator
process beside it, so ``drift`` takes six. ``drift`` took 5 min 59 s, of
which 11 s build the RTL, and 331 to 346 s a speed. ``drift-bad`` took
4 min 45 s, 239 to 281 s a speed. About 22 s of each speed is the check
against the Python model. Other jobs were loading the machine at the time.

Not checked
-----------

* One tape per speed with one seed, one noise level and one pulse shape, and
  no dropouts, ring writes or resets during the run.
* Synthesis, timing and equivalence of the changed ``rdc_lms``. The netlist
  figures at RTL freeze predate the leak.
* Bit errors and the detector's output. The residual and the phase spread
  stand in for them.
* The 20 cycles from an interpolation's issue edge to its ADC sample are
  derived from the pipeline, not measured. An error there would shift every
  sampling phase by the same amount and leave the spread as it is.

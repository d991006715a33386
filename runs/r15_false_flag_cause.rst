r15: cause of the false spoof flag in clean operation
=====================================================

Run r12 found that ``make long-clean`` raises a spoof flag on a clean sky after
epoch 385, because secondaries half a chip to one chip after their primary lock on a
residual of the primary. RTL and model agreed on every flag word, so the cause was
measured on the reference model, where the true state of every signal is known. A small
model-only driver ran the long-clean workload (16 signals of amplitude 0.5, noise
sigma 2.0 ahead of the 2-bit quantizer, Doppler within ±3 kHz, 50 bps data, the
workload's loop gains KP 2, KF 10, KC 17, KO 14 and AMP_SHIFT 2). With the same seed
it reproduced r12: slot 15 was flagged after epoch 385. The model runs about 18
epochs a second, so every figure below covers hundreds to thousands of epochs.

The primary lags its signal
---------------------------

At each epoch start every primary's code phase was compared with the truth. From
epoch 100 on, all 16 primaries sat behind their signals, by 0.124 chip on average
and up to 0.21 chip, and the lag never settled towards zero.

The code loop of release 1.0 acts on the rate only and keeps no state:
``code_new = 419430 + aid(rate_new) + ((ek << 8) >>> KC)``. The code NCO steps in
units of 2^-22 chip per sample, which is 2.44 chip/s, the code Doppler of about
3.8 kHz of carrier, so ``aid()`` of a ±3 kHz carrier is at most ±0.8 of a step. The
rate that the loop's constant part gives falls short of the signal's code rate by a
base error, and the loop can only make that up with a standing discriminator output.
At KC 17 one step needs ``ek`` of 512, which is a lag of 1/16 chip for an ideal
±0.5 chip discriminator; noise in the early and late magnitudes lowers the
discriminator's slope, and the floor of ``>>> KC`` adds to it. The base error is
always of one sign: 419430 truncates 419430.4, ``aid()`` rounds down (``>>> 27``),
and so does the correction. Per primary, over epochs 100 to 399:

======================================= ======================= ===============
Signals                                 Base error (steps)      Lag (chip)
======================================= ======================= ===============
bench's signals, 11 primaries           1.00                    -0.094 to -0.120
bench's signals, 5 primaries            2.00                    -0.172 to -0.191
carrier-coherent code rate, 16          0.44 to 1.17            -0.024 to -0.126
======================================= ======================= ===============

The bench's signal makes the error larger but does not cause it. Its
``code_rate_of()`` computes ``int'(419430.4 * (1 + f / 1575.42e6) + 0.5)``, and a cast
to ``int`` already rounds to nearest, so the half that is added turns the rounding
into rounding up: every signal's code runs up to one step (2.4 chip/s, about 700 m/s
of pseudorange rate) faster than its carrier allows. A receiver's front end presents
code and carrier from one oscillator, so the code Doppler is the carrier Doppler
over 1540 and the rate is a fraction of a step. With such carrier-coherent signals
the 1.0 loop still lagged by 0.092 chip on average and still raised false flags (the
first after 629 epochs).

The replica is too weak
-----------------------

The amplitude that the replica uses stood at 0.80 of the signal's amplitude in
quantized sample units (measured by correlating the quantized samples with the true
signal, 0.79 to 0.82 over 1,000 epochs). The lagged prompt gives ``1 - lag`` of the
peak, about 0.88. The rest comes from floors: AMP_SMOOTH computes
``A + ((x - A) >>> k)``, which with k = 2 stops up to three steps (12% at A = 25)
below its input, and ``x = (PI16 * 13) >>> 9`` rounds down as well.

The residual
------------

A replica that lags by L with amplitude a (1 - L) leaves
a [Λ(D - L) - (1 - L) Λ(D)] at an offset D from the replica, which for L = 0.13 is
0.23 a at +0.5 chip and close to zero before the primary. The profile around one
primary (lane 0, group 1), averaged over 40 epochs from epoch 200, in ``|PI16| + |PQ16|``
with offsets from the true code phase, shows it. The columns are: no subtraction;
the 1.0 loop's tracked state; the true code and carrier phase with the tracked
amplitude; the true state with the true amplitude; and the tracked state of the
corrected loop below.

====== ========== =========== ============= =============== ===========
Offset No replica 1.0 tracked True phases   True phases and Corrected
(chip)                                      amplitude       loop
====== ========== =========== ============= =============== ===========
-1.0   160        197         159           159             160
-0.5   587        161         225           132             156
-0.2   904        226         308           105             176
0.0    1,116      515         365           104             187
+0.2   918        462         320           124             179
+0.5   598        363         232           133             161
+0.8   277        254         147           124             136
+1.0   120        120         120           120             120
====== ========== =========== ============= =============== ===========

With the true state and amplitude the profile is flat at the noise and
cross-correlation floor, so the lane's replica is aligned with its samples: these
40 epochs hold a code wrap each and data bit edges, and the subtraction leaves
nothing at either. Secondaries sit at offsets from the lagging replica, so the one at
+0.5 chip is 0.37 chip after the signal, where the 1.0 residual is about 420. Over
epochs 100 to 1,000 the mean prompt magnitude by programmed offset was 313 at +0.5
chip, 258 at +0.75 and 214 at +1, against 152 to 162 elsewhere.

Fix at the cause
----------------

Release 1.1 changes the loop engine only (design review rows E1 to E7):

- the code loop gets an integral term kept per slot in the loop bank,
  ``I = clamp(I + 4 ek)``, added ahead of the ``>>> KC`` shift, so that it holds the
  fractional rate by alternating the integer one and the lag goes to zero;
- the amplitude estimate rounds (``+ 256``), and the AMP_SMOOTH operand carries half a
  smoothing step, so that the partition's shift rounds to nearest.

The same seed and signals over 1,000 epochs (epochs 100 on):

====================================== ================ ================
Figure                                 Release 1.0      Release 1.1
====================================== ================ ================
primary code error, mean               -0.124 chip      -0.003 chip
primary code error, mean magnitude     0.124 chip       0.015 chip
primary code error, largest            0.215 chip       0.098 chip
replica amplitude against true         0.80             1.01
mean prompt at +0.5 / +0.75 / +1 chip  313 / 258 / 214  164 / 162 / 160
mean prompt at -2 to -0.5 chip         152 to 162       151 to 161
====================================== ================ ================

With carrier-coherent signals the corrected loop gave -0.001 chip, 1.01 and 163 at
+0.5 chip. The lock settings that the specification now gives, and the runs that
test the fix on the RTL, are in the records that follow this one.

Not covered here: the profile was taken on one primary; the amplitude figure is
averaged over all 16 every tenth epoch. The diagnostic driver was a working tool
and is not kept; the model-only clean run (``make model-clean``) keeps what it
measures that matters for sign-off.

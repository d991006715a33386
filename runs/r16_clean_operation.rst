r16: clean operation and spoofers on release 1.1
================================================

Release 1.1 fixes the causes found in r15 in the loop engine: the code loop has an
integral term, kept per slot in the loop bank, and the amplitude estimate and its
smoothing round instead of rounding down. This record gives the runs that test the fix
and the lock settings that the specification now gives software (specification,
section Loop settings): LOCK_THRESHOLD 400, LOCK_EPOCHS 3, SPOOF_THRESHOLD 40,000 with
the workload's gains KP 2, KF 10, KC 17, KO 14 and AMP_SHIFT 2. Every run below used
the sources of release 1.1 as ``eco/1.1.patch`` gives them.

Clean runs
----------

``make eco-long-clean`` runs the bench's ``test=long_clean`` on the RTL: all 160 slots on
16 signals of amplitude 0.5, back to back, with the model checking every flag word,
``irq_spoof`` and each secondary's offset after every epoch and every context, loop
and correlation word at the end. ``make eco-model-clean`` runs the same workload on the
reference model alone (``tb/vpt_model_clean.sv``) for 10,000 epochs on three signal
sets: the bench's signals (set bench, which repeats the RTL run's stimulus exactly), PRNs
17 to 32 with amplitudes 0.35 to 0.70 (set spread), and the same amplitudes with each
signal's code Doppler equal to its carrier's over 1540, as a front end presents it (set
coherent).

====================================== ========= ========= ========= =========
Figure                                 RTL       Model,    Model,    Model,
                                                 bench     spread    coherent
====================================== ========= ========= ========= =========
epochs                                 1,200     10,000    10,000    10,000
spoof flags, ``irq_spoof`` rises       0, 0      0, 0      0, 0      0, 0
locked secondary-epochs                4         4         17        40
largest secondary prompt               653       653       688       739
  at offset (chip), epoch              +0.5, 21  +0.5, 21  +0.5, 81  +0.5, 1946
secondary-epochs at or above 400       n/a       5,633     5,797     12,962
longest locked run (epochs)            n/a       2         6         2
largest locked rate difference         14,048    14,048    15,732    22,088
largest offset error (chip)            0.024     0.029     0.054     0.039
run time                               2,536 s   430 s     430 s     443 s
====================================== ========= ========= ========= =========

The RTL run passed (BENCH PASS) with every epoch at 106,442 cycles or fewer, and it met
the model on every word. The largest secondary prompt, 653, is 1.63 times the lock
threshold; the largest departure of a locked secondary's carrier rate, 22,088, is 0.55
of the spoof threshold. Locks still gather half a chip after the primary (4 of 4, 14
of 17, 18 of 40), which shows that a little of the primary remains there, at a mean
prompt about 10 above the floor (r15).

The same runs at other settings, to show what the settings and the fix each do:

========================================== ===================================================
Run                                        Result
========================================== ===================================================
1.1 model, set bench, one epoch over 400   FAIL: slot 15 flagged after epoch 105 (lock count 2,
                                           rate difference 42,900)
1.0 model, set bench, one epoch over 400   FAIL: slot 15 flagged after epoch 385, as the RTL
(``make eco-test-model-clean``)            in r12
1.0 model, set bench, three epochs         FAIL: first flag after epoch 6,225
========================================== ===================================================

At one epoch over 400 both releases fail within a few hundred epochs: the noise and
cross-correlation floor alone passes 400 in about 0.4% of secondary-epochs, and two
locked epochs in a row can carry a secondary's rate past 40,000. Three epochs in a row
remove that, but the 1.0 loop's residual still locks secondaries for long enough to
flag one within 10,000 epochs. Release 1.1 needs both its fix and the specified lock.
``make eco-test-model-clean`` keeps the second row as the check that the clean run can
fail.

Spoofers
--------

``make eco-spoofer-offsets`` adds a spoofer 3 dB below one host (amplitude 0.35 against
0.5) with its own data bits, switched on after two clean epochs, on either side of the
host, with no secondary planned on it: the secondaries stay at their programmed
offsets, slaved to the primary's carrier until one locks. A case passes when the
secondary at the spoofer's offset is flagged within 20 epochs and no slot away from the
spoofer is flagged. Epochs from the spoofer's appearance to the flag, at 150 Hz from the
host's carrier:

============ =============== ===============
Offset       Epochs to flag  Slots flagged
============ =============== ===============
+0.5 chip    5               2
+1.0 chip    15              2
-0.5 chip    11              1
-1.0 chip    9               1
============ =============== ===============

Five epochs is the least the rule allows (three to lock, then the carrier loop's rate
moves 16,384 an epoch at most). At +1 chip the lock was lost twice in prompt dips before
the flag. The carrier loop has no frequency discriminator: in exploratory runs on an
earlier build of the same change, spoofers 300 Hz from their host took 16 to 29 epochs,
and at 100 Hz 8 to 16. A spoofer more than about 500 Hz from its host is not seen by a
secondary that follows its primary's carrier; that is a limit of the specified detector,
not of this change.

``make eco-test-long-clean`` runs the bench's workload spoofer (tracked by a secondary
planned on it, 1 kHz from its host) for three epochs and must fail on its flag. At three
epochs over 400 that secondary, which is slaved to its primary's carrier until it locks,
loses the spoofer before it locks, so the check keeps one epoch over 400 and flags slot
116 after epoch 1.

Not run or not covered
----------------------

The spoofer runs and the model's runs are not in the sign-off command's bench list,
which holds 12 runs at most; they run from the Makefile outside CI. The RTL ran 1,200
epochs (1.2 s of signal), the model 10,000 on each of three signal sets. No run starts
from a stale integral word; every bench run clears the words and compares them with the
model. The 300 Hz and 100 Hz figures come from a build before the integral's last
change (whole code rate steps), not from this one.

Covariance shift and noise term
===============================

Run: ``python3 model/accuracy.py`` at commit 4cb6408 (fixed 5-bit covariance
shift) and at commit 0662ed4 (shift from the largest diagonal entry, noise
term of the summed covariance). Fifty groups of each kind, fixed seeds.

Cause
-----

With the fixed shift of 5 bits, sized for the worst case of 24, a Gaussian
group's largest diagonal entry sat near 1,500 of 32,767 LSB. After a 20 dB
interferer's columns were factored, every later pivot fell to 1 to 10 LSB and
was clamped to 16, so the weights were wrong in every such group. The cases
also gave the noise power of one snapshot, while the block adds the noise term
to a sum over 12 snapshots, so the pivots beyond rank 12 were a twelfth of
what they should be.

Fix
---

The covariance shift ``cs`` is taken per group from the largest diagonal
entry (Landler-IRC specification, Covariance), and the noise term is defined
as the one of the summed covariance, twelve times the noise power of a sample
(Landler-IRC specification, Output exponent). A zero solve block takes the
exponent -128 so that it never shifts a nonzero operand away.

Figures
-------

==================  =======  ==============  ==============  ==================  =================
Groups              Clamped  Error, median   Error, worst    SINR loss, median   SINR loss, worst
==================  =======  ==============  ==============  ==================  =================
Noise only, before  0 of 50  0.0474          0.0931          0.009 dB            0.047 dB
Noise only, after   0 of 50  0.0005          0.0009          0.000 dB            0.000 dB
20 dB, before       50 of 50 0.9318          1.1142          6.025 dB            11.498 dB
20 dB, after        0 of 50  0.0688          0.1871          0.019 dB            0.161 dB
==================  =======  ==============  ==============  ==================  =================

The error is the relative Frobenius error of the 32x8 weights against a
double-precision solve of ``W = R^-1 H``. The full-scale single interferer of
the edge cases, with noise 40 dB down, still clamps, and the zero noise term
clamps by design.

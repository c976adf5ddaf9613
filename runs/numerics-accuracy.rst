Model accuracy against double precision
=======================================

One exponent per solve column
-----------------------------

Run: ``python3 model/accuracy.py`` at commit 6338107, which solves every
group under both solve exponent rules of the reference model
(``solve_exponent='block'`` and ``'column'``). Fifty groups of each kind, with
the seeds of the earlier runs, so the block rule's rows repeat the figures of
the covariance shift record below.

Cause
~~~~~

The second throughput structure gives every 4x1 column of a solve block (one
layer of rows ``4J`` to ``4J+3``) its own exponent, so that a forward or back
hop renormalizes 8 parts instead of 64 and a column can leave as soon as it is
finished (Landler-IRC specification, Solve blocks). The numbers change
wherever one column of a block is much larger than another, so the error
against a double-precision solve is stated again for both rules.

Figures
~~~~~~~

Lines from the run:

.. code-block:: text

   groups             rule   count clamped error median error worst column worst loss median dB loss worst dB
   noise only         block     50       0       0.0005      0.0009       0.0010          0.000         0.000
   noise only         column    50       0       0.0005      0.0008       0.0010          0.000         0.000
   20 dB interferer   block     50       0       0.0688      0.1871       0.2224          0.019         0.161
   20 dB interferer   column    50       0       0.0688      0.1871       0.2226          0.019         0.161
   layers 0 to 30 dB  block     50       0       0.0006      0.0008       0.0050          0.000         0.000
   layers 0 to 30 dB  column    50       0       0.0006      0.0008       0.0010          0.000         0.000

==================  =======  ============  ============  ============  ============  ================
Groups              Clamped  Error,        Error,        Worst layer,  Worst layer,  SINR loss, worst
                             block rule    column rule   block rule    column rule   (both rules)
==================  =======  ============  ============  ============  ============  ================
Noise only          0 of 50  0.0005        0.0005        0.0010        0.0010        0.000 dB
20 dB interferer    0 of 50  0.0688        0.0688        0.2224        0.2226        0.161 dB
Layers 0 to 30 dB   0 of 50  0.0006        0.0006        0.0050        0.0010        0.000 dB
==================  =======  ============  ============  ============  ============  ================

The error is the median relative Frobenius error of the 32x8 weights, and the
worst layer the relative error of one layer's 32 weights, worst over all
layers of the 50 groups. In the layer group the channel power falls in even
steps from layer 0 to 30 dB below it at layer 7.

With layers of equal power the two rules give the same error, because every
column of a block then has nearly the same peak. The 20 dB interferer's error
is the same under both rules, so it comes from the covariance and the
factorization, which the rules share, and not from the solves. Where the
layers differ in power, one exponent per column keeps the weakest layer's
error at 0.0010 instead of 0.0050: under the block rule its mantissas lose
the bits by which the strongest layer of the block exceeds it. The model check
(``python3 model/check_model.py``) holds the weakest of such layers within
0.002.

Covariance shift and noise term
-------------------------------

Run: ``python3 model/accuracy.py`` at commit 4cb6408 (fixed 5-bit covariance
shift) and at commit 0662ed4 (shift from the largest diagonal entry, noise
term of the summed covariance). Fifty groups of each kind, fixed seeds.

Cause
~~~~~

With the fixed shift of 5 bits, sized for the worst case of 24, a Gaussian
group's largest diagonal entry sat near 1,500 of 32,767 LSB. After a 20 dB
interferer's columns were factored, every later pivot fell to 1 to 10 LSB and
was clamped to 16, so the weights were wrong in every such group. The cases
also gave the noise power of one snapshot, while the block adds the noise term
to a sum over 12 snapshots, so the pivots beyond rank 12 were a twelfth of
what they should be.

Fix
~~~

The covariance shift ``cs`` is taken per group from the largest diagonal
entry (Landler-IRC specification, Covariance), and the noise term is defined
as the one of the summed covariance, twelve times the noise power of a sample
(Landler-IRC specification, Output exponent). A zero solve block takes the
exponent -128 so that it never shifts a nonzero operand away.

Figures
~~~~~~~

==================  ========  ==============  ==============  ==================  =================
Groups              Clamped   Error, median   Error, worst    SINR loss, median   SINR loss, worst
==================  ========  ==============  ==============  ==================  =================
Noise only, before  0 of 50   0.0474          0.0931          0.009 dB            0.047 dB
Noise only, after   0 of 50   0.0005          0.0009          0.000 dB            0.000 dB
20 dB, before       50 of 50  0.9318          1.1142          6.025 dB            11.498 dB
20 dB, after        0 of 50   0.0688          0.1871          0.019 dB            0.161 dB
==================  ========  ==============  ==============  ==================  =================

The error is the relative Frobenius error of the 32x8 weights against a
double-precision solve of ``W = R^-1 H``. The full-scale single interferer of
the edge cases, with noise 40 dB down, still clamps, and the zero noise term
clamps by design.

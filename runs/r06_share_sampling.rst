r06: statistics sampling against periodic screens
=================================================

``python3 model/ccl_check.py`` (full) checks the halftone and edge shares that a record reports against the
exact shares, for components up to a full page, counted in one record, as 64 merged strips and as two merged
halves. With the first sampling rule of the specification (a cell is counted at exponent ``e`` when the low
``e`` bits of ``cx XOR cy`` are zero) the check failed on screens whose period is a power of two cells:

==========================  =====  ====================  ==================
pattern, 2,560 x 3,300      e      exact halftone share  recorded share
==========================  =====  ====================  ==================
screen 0 deg, 2 cells       10     0.25                  0.50
screen 45 deg, 4 cells      10     0.125                 0.50
==========================  =====  ====================  ==================

Every sampled cell has ``cx`` and ``cy`` equal in their low bits, so all of them fall on one phase of such a
screen. Any rule on the coordinates' low bits (XOR or sum, with any odd weights) picks a one-dimensional set of
phases and fails the same way. Even a 200 x 300-cell component at exponent 2 was off by 0.18, enough to turn
halftone into photo.

The rule now counts a cell when the top ``e`` bits of the 16-bit hash ``cx * 0x2F1D + cy * 0x9B75`` are zero.
The top bits of a multiplicative hash spread over every phase of a lattice, and the cells counted at ``e + 1``
stay a subset of those counted at ``e``. Three weight pairs were tried on the same check before the choice,
and all passed:

===================  ========  =============
weights              failures  worst error
===================  ========  =============
0x2F1D, 0x9B75       0         0.0030
0x9E37, 0x79B9       0         0.0042
0x9E35, 0x6A09       0         0.0086
===================  ========  =============

After the change the full check passed in 5 min 19 s, with the two screens above at 0.0009 and 0.0005 at
exponent 10. The statistics unit forms the hash one stage ahead of the record arithmetic, off its critical
path. The generated cases were rewritten (only ``big`` changed) and the testbench passed on them.

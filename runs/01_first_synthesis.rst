01: first synthesis and the size parameter
==========================================

Each unit's author synthesized it at 8.68 ns at the slow corner, with the
registers kept as written (the project's synthesis script). The partition's
datapath came to 25,683 cells at ``COEF_SETS`` = 2 (projection 16,491,
coefficients 3,740, interpolation 1,794, gather 654), about 23,500 at 1 and
27,900 at 3, and its control (ingest, window, four collars) to about 2,600.
The top's datapath came to 38,180 cells, of which 13,004 were the normal and
15,274 the facing weights, against about 14,000 planned for the whole top.

The cause is the multipliers. The kit has no full-adder cell, so a product
costs about 3.3 cells per partial-product bit, and the top's 25 products of
16 bits and more came to about 8,800 partial-product bits. The weights only
scale the blend, so the specification now keeps the normal and the weights
to ten bits (block shift before the square sum, reciprocal square root at
2^-12, Q0.9 normal, Q0.10 weights). The top's four arithmetic units then came
to 15,316 cells, and the whole top to 21,240.

``COEF_SETS`` is set to 1, the value that comes nearest the planned 18,000
cells a partition. Even so the partition synthesizes to 26,772 cells and the
design places about 146,000 cells against the planned 86,000. That miss is
open. What is known to help without changing the arithmetic: computing the
x and y terms of the depth products incrementally along the raster order
(six of the partition's 13 products), and registering the partial products
of ``ovf_mul`` at their own widths.

==============  =========  =======  ==========
unit            before     after    registers
==============  =========  =======  ==========
normal, rsqrt   13,004     5,168    978
weights         15,274     5,206    96
blend, divider  9,092      4,942    850
==============  =========  =======  ==========

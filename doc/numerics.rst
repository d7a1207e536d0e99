Arithmetic and algorithm
========================

This note fixes every arithmetic operation of the engine, so that the
reference model and the RTL give the same bits.

Number format
-------------

All values are IEEE 754 binary32. The engine has one arithmetic primitive,
the fused multiply-add ``fma(a, b, c) = round(a * b + c)`` with a single
rounding, and two iterative ones, ``div(a, b)`` and ``sqrt(a)``. Each
result is rounded to nearest, ties to even.

* Subnormal inputs are read as zero of the same sign before anything else
  is done.
* A result is flushed to zero when the magnitude of the exact result, before
  rounding, is below 2^-126. The flushed result keeps the sign of the exact
  result. Note that a result that would round up to 2^-126 is still flushed.
* An exact zero sum follows IEEE 754: ``x + (-x)`` is +0, and the sum of two
  zeros of the same sign keeps that sign. ``(+0) * x + (-0)`` keeps the sign
  of the product.
* Overflow gives an infinity of the right sign. Every NaN result is the
  canonical quiet NaN 0x7FC00000. Invalid operations (``inf - inf``,
  ``0 * inf``, ``0 / 0``, ``inf / inf``, the square root of a negative
  non-zero number) give that NaN. ``sqrt(-0)`` is -0. ``x / 0`` for a finite
  non-zero ``x`` is an infinity with the xor of the signs.
* The derived operations are written with the primitive, and the RTL must
  use exactly these forms:

  ==============  =========================
  operation       form
  ==============  =========================
  ``mul(a, b)``   ``fma(a, b, -0)``
  ``add(a, b)``   ``fma(a, +1.0, b)``
  ``sub(a, b)``   ``fma(b, -1.0, a)``
  ``neg(a)``      sign bit inverted, exact
  ==============  =========================

* A comparison ``lt(a, b)`` is the IEEE less-than on values (-0 equals +0,
  and anything compared with a NaN is false).
* The magnitude of a value is its low 31 bits read as an unsigned integer.
  The pivot search compares magnitudes, so a NaN ranks above an infinity.

Fixed summation order
---------------------

``sum4(f, first, last)`` adds ``f(i)`` for rows ``i = first .. last`` with
four partial sums. Partial sum ``q`` (0 to 3) holds the rows with
``(i - first) mod 4 = q`` as a chain of FMAs in increasing row order that
starts from +0. For a dot product the chain element is
``P = fma(x_i, y_i, P)`` and for a squared norm ``P = fma(x_i, x_i, P)``.
The result is ``add(add(P0, P1), add(P2, P3))``. A partial sum with no rows
stays +0. The rule holds for every sum that starts at a row other than 0,
whatever the step, recomputed norms included: ``first`` is the first row
that is summed. No order depends on the lane count, so every result word is
the same at eight lanes as at four.

The initial norms are the one exception. They are accumulated while the data
arrives, one chain for each pivoted column from row 0:
``n_j = fma(a_ij, a_ij, n_j)`` for ``i = 0 .. m-1``, starting from +0.
Right-hand-side columns have no norm.

Algorithm
---------

The problem has ``m`` rows and ``n`` columns, of which the first
``p = n - nrhs`` are pivoted and the last ``nrhs`` are right-hand sides.
Physical column ``j`` is input column ``j``. The norm store holds, for each
pivoted column, its current squared norm ``n_j`` and its reference ``r_j``.
After loading, ``r_j = n_j``. Steps run for ``k = 0, 1, ...`` while
``k < min(m, p)``.

1. Pivot. The pivot ``c`` is the remaining pivoted column with the largest
   magnitude of ``n_j``. A tie goes to the lowest physical index.
2. Threshold. At step 0 the threshold is ``t = mul(mul(rho, rho), n_c)``.
   It is computed once per problem.
3. Rank check. If ``lt(n_c, t)`` holds, or the magnitude of ``n_c`` is 0,
   the rank is ``k`` and the factorization ends. If no step ends this way,
   the rank is ``min(m, p)``.
4. Reflector. Column ``c`` is removed from the remaining set and recorded as
   logical column ``k`` of the permutation. With ``x_i = a(i, c)`` for
   ``i = k .. m-1``, ``alpha = x_k`` and ``s = sum4(x_i * x_i, k, m-1)``:

   * if every ``x_i`` with ``i > k`` is zero (either sign, and always when
     ``k = m-1``): ``tau = +0``, ``beta = alpha``, ``v_k = +1.0`` and
     ``v_i = +0`` for ``i > k``;
   * otherwise ``beta = sqrt(s)`` with its sign bit set to the inverse of
     the sign bit of ``alpha`` (a NaN stays the canonical NaN), ``tau = div(sub(beta, alpha), beta)``,
     ``rinv = div(+1.0, sub(alpha, beta))``, ``v_k = +1.0`` and
     ``v_i = mul(x_i, rinv)`` for ``i > k``.

   ``s`` is computed in both cases. ``R(k, k) = beta``.
5. Update. Every other remaining column ``j``, pivoted or right-hand side,
   in any order (the columns are independent):

   * ``w_j = sum4(v_i * a(i, j), k, m-1)``, with the chain element
     ``fma(v_i, a(i, j), P)``;
   * ``s_j = mul(tau, w_j)``;
   * ``a(i, j) = fma(neg(s_j), v_i, a(i, j))`` for ``i = k .. m-1``, which
     gives ``R(k, j) = a(k, j)``.

   The update is applied as written even when ``tau`` is zero, because the
   sign of a zero result can change.
6. Downdate. Every remaining pivoted column ``j`` gets
   ``n_j = fma(neg(R(k, j)), R(k, j), n_j)``. If
   ``lt(n_j, mul(r_j, 2^-12))`` holds, the norm is recomputed from the
   updated column, ``n_j = sum4(a(i, j) * a(i, j), k+1, m-1)``, and
   ``r_j = n_j``. At ``k = m-1`` the recomputed sum is +0.

The permutation lists the pivots in step order. When the factorization ends
(by the rank check, or after ``min(m, p)`` steps), the pivoted columns that
were never chosen fill the remaining entries in increasing physical order.

Overflow flag
-------------

The result header carries a flag that is set when any arithmetic result of
the algorithm above, the initial norms and the threshold included, is an
infinity or a NaN. Operations that the hardware performs beyond those listed
(padding slots, rows past ``m - 1``) never set it.

Input data
----------

A problem whose data holds an infinity or a NaN (exponent field 255) in any
of its ``m * n`` elements is rejected (see the interface specification, section Errors). Subnormal
input elements are read as zero of the same sign, and that zero is what is
stored and returned. The configured tolerance ``rho`` must be finite and not
negative.

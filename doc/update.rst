Update engine
=============

The update engine (rfc_engine) takes up to MULT_COUNT / 16 operations a core
cycle from the tone sequencer. For a tone it reads the tone's state word from the
line's bank, forms the RFI estimate and the corrected value, updates the
weight, the inverse common-mode power and the smoothed RFI power by one-tap
complex RLS with forgetting, and commits the output word and the new state
word together from one commit register. Window writes and state clears pass
through the same pipeline and commit in the same cycle slot, so every bank
write comes from the commit register.

The arithmetic is integer throughout. Every width, rounding and saturation
is given below, and the reference model (model/rfc_model.py) follows them
bit for bit.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Format
     - Range
   * - Differential-mode value d, common-mode value x (I and Q)
     - 12
     - signed two's complement integer, in input LSB
     - -2048 to 2047
   * - Weight w (I and Q)
     - 16
     - signed, 12 fraction bits
     - -8 to 8 - 2\ :sup:`-12`
   * - Inverse power P
     - 5 + 12
     - P = (1 + f 2\ :sup:`-12`) 2\ :sup:`-E`, exponent E and fraction f
       unsigned, in 1/LSB\ :sup:`2`
     - 2\ :sup:`-31` to 1 after every update
   * - Smoothed RFI power S
     - 14
     - unsigned, in units of 512 LSB\ :sup:`2`
     - 0 to 16383
   * - Estimate r and error e inside the engine
     - 16
     - signed integer, saturated
     - -32768 to 32767
   * - Corrected value and estimate in tone_out
     - 12
     - signed integer, saturated
     - -2048 to 2047

Below, rnd\ :sub:`s`\ (v) = floor((v + 2\ :sup:`s-1`) / 2\ :sup:`s`) is
rounding half up of an integer v by s bits, sat\ :sub:`b`\ (v) clamps v to the
b-bit signed range, and every product is exact.

State word
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Content
   * - 15:0
     - w_i
     - weight, in-phase part
   * - 31:16
     - w_q
     - weight, quadrature part
   * - 43:32
     - p_frac
     - fraction f of P
   * - 48:44
     - p_exp
     - exponent E of P
   * - 62:49
     - smooth
     - smoothed RFI power S
   * - 63
     - enable
     - the tone is corrected and updated (rfc_pkg::STATE_ENABLE)

A state clear writes the all-zero word: enable 0, weight 0, P = 1.0 (E = 0,
f = 0) and S = 0. P = 1.0 is both the initial value and the maximum, so the
first update after a tone is enabled moves the weight almost all the way to
d/x. rfc_pkg holds the field positions (STATE_W_I, STATE_W_Q, STATE_P_FRAC,
STATE_P_EXP, STATE_S) and the cleared word (STATE_CLEARED).

Configuration
-------------

.. list-table::
   :header-rows: 1

   * - Field
     - Engine input
     - Bits
     - Legal values
     - Reset
     - Use
   * - Forgetting shift n
     - cfg_lambda, as lambda24
     - 4
     - 1 to 10
     - 5
     - lambda = 1 - 2\ :sup:`-n`
   * - Smoothing shift m
     - cfg_smooth_shift
     - 3
     - 0 to 7
     - 4
     - S follows \|r\|\ :sup:`2` with weight 2\ :sup:`-m`

Values of n outside 1 to 10 are reserved. The engine computes
lambda = 1 - 2\ :sup:`-n` for every value of the field, but above 10 the
12-bit fraction of P can no longer follow the slow decay of P, and n = 0
makes lambda zero. Both fields must stay constant while the engine holds an
operation.

The update
----------

With w = (w_i + j w_q) 2\ :sup:`-12` held as the integers w_i and w_q, the
engine computes the following for a tone whose enable bit is set and which
is in range.

Estimate and error:

- r_i = sat\ :sub:`16`\ (rnd\ :sub:`12`\ (w_i x_i - w_q x_q)) and
  r_q = sat\ :sub:`16`\ (rnd\ :sub:`12`\ (w_i x_q + w_q x_i))
- e = d - r on 17 bits, and e16 = sat\ :sub:`16`\ (e) for the weight update
- corrected value sat\ :sub:`12`\ (e) and estimate sat\ :sub:`12`\ (r) go to
  tone_out

Common-mode power and u = P \|x\|\ :sup:`2`:

- X = x_i\ :sup:`2` + x_q\ :sup:`2` (0 to 2\ :sup:`23`)
- a = max(0, bitlength(X) - 15) and X_m = floor(X / 2\ :sup:`a`), so X_m
  keeps the 15 leading bits of X
- U = P_m X_m with P_m = 4096 + f
- u in units of 2\ :sup:`-24`: u24 = floor(U 2\ :sup:`a - E + 12`), a
  truncating shift that goes left or right. u is below 2\ :sup:`24`, so u24
  fits 48 bits

Gain g = 1/(lambda + u):

- v = lambda24 + u24 with lambda24 = 2\ :sup:`24` - 2\ :sup:`24-n`, on
  49 bits
- the reciprocal unit returns R and k with g = R 2\ :sup:`-14` 2\ :sup:`-k`
  (next section)

New inverse power P' = P g, with its clamp:

- Q = P_m R, which lies in [2\ :sup:`25`, 2\ :sup:`27`)
- if Q >= 2\ :sup:`26`: P'_m = rnd\ :sub:`14`\ (Q) and E' = E + k,
  otherwise P'_m = rnd\ :sub:`13`\ (Q) and E' = E + k + 1
- if the rounding gives P'_m = 8192: P'_m = 4096 and E' = E' - 1
- if E' < 0, or E' = 0 and P'_m > 4096: P' = 1 (f' = 0, E' = 0)
- if E' > 31: P' = 2\ :sup:`-31` (f' = 0, E' = 31)
- f' = P'_m - 4096

Gain vector k = P' conj(x), on a block-normalized x:

- s_x is the smaller of the redundant sign bit counts of x_i and x_q as
  12-bit numbers, from 0 to 11 (11 for x = 0)
- k_i = rnd\ :sub:`9`\ (P'_m x_i 2\ :sup:`s_x`) and
  k_q = rnd\ :sub:`9`\ (-P'_m x_q 2\ :sup:`s_x`), both 16-bit signed
- the real gain is k 2\ :sup:`-(3 + E' + s_x)`

Weight w' = w + k e:

- T_i = k_i e16_i - k_q e16_q and T_q = k_i e16_q + k_q e16_i, each below
  2\ :sup:`31` in magnitude
- h = E' + s_x - 9
- w'_i = sat\ :sub:`16`\ (w_i + rnd\ :sub:`h`\ (T_i)) and
  w'_q = sat\ :sub:`16`\ (w_q + rnd\ :sub:`h`\ (T_q))

The shift h is at least 1 and at most 33. For x other than zero the larger
normalized component is at least 1024, so X >= 2\ :sup:`20-2 s_x`. Because
P' = 1/(lambda/P + X) < 1/X within the rounding of the reciprocal,
E' >= 20 - 2 s_x and h >= 11 - s_x, which is at least 1 for s_x <= 10. The
values with s_x = 11 are 0, -1, -j and -1-j, where the clamp keeps E' >= 0
and h >= 2. The engine therefore has no left shift in this step.

Smoothed RFI power S' = S + (\|r\|\ :sup:`2` - S) 2\ :sup:`-m`:

- p = r12_i\ :sup:`2` + r12_q\ :sup:`2` from the saturated 12-bit estimate
  (0 to 2\ :sup:`23`)
- S' = min(16383, S + floor((p - 512 S + 2\ :sup:`m+8`) / 2\ :sup:`m+9`))

S' never falls below zero, so only the upper limit is applied. S stops
moving once it lies within 2\ :sup:`m-1` units (2\ :sup:`m+8` LSB\ :sup:`2`)
of p/512, which bounds its error for a steady estimate.

The new state word is enable 1, w', f', E' and S'.

Zero common-mode value
~~~~~~~~~~~~~~~~~~~~~~

With x = 0, u = 0 and g = 1/lambda, so P grows by 1/lambda on every update.
From P = 2\ :sup:`-E` it reaches 1.0 after about E ln 2 / -ln lambda
updates (104 from E = 20 at n = 3) and then stays at 1.0, because each P' above 1.0 is
clamped. The gain is zero, so the weight keeps its value, and when the
common-mode value returns, adaptation resumes from P = 1.0 as after a clear.

Disabled and out-of-range tones
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tone whose enable bit is clear, or whose tone number is not below tones per
symbol (issue_in_range low), is forced to a zero weight when its state is
read. It leaves with corrected value d and estimate 0, commits and frees its
input FIFO word like any other tone, and its state word is not written.

Reciprocal unit
---------------

The reciprocal unit (rfc_recip) takes v, the 49-bit value of lambda + u in
units of 2\ :sup:`-24`, and finds its leading one at bit L. With
lambda >= 1/2, L lies between 23 and 48, and a value with no one at or above
bit 23 (only possible with the reserved n = 0) is treated as L = 23. Then:

- k = L - 24, from -1 to 24, so that v = 2\ :sup:`k` (1 + t) with
  0 <= t < 1
- the 16 bits below the leading one form t16, with index i = t16[15:10] and
  delta = t16[9:0]
- B[i] = rnd(2\ :sup:`14` 64/(64 + i)) for i = 0 to 64, and the slope
  D[i] = B[i] - B[i+1] (at most 252, so 8 bits)
- R = B[i] - rnd\ :sub:`10`\ (D[i] delta)

The table holds B[i] and D[i] for the 64 segments. The product D[i] delta
(8 by 10 bits) is the unit's own multiplier, outside the shared array.
R lies in [8192, 16384]. The interpolation passes through the exact
reciprocal at every segment end, so g = 1 exactly when v is a power of two.

The error of R 2\ :sup:`-14` against 1/(1 + t), in units of 2\ :sup:`-14`:

.. list-table::
   :header-rows: 1

   * - Source
     - Bound
   * - Chord between segment ends, h\ :sup:`2`/8 max \|f''\| with
       h = 2\ :sup:`-6` and f'' = 2/(1 + t)\ :sup:`3` <= 2
     - 1
   * - Rounding of the table entries
     - 0.5
   * - Rounding of the interpolation product
     - 0.5
   * - Truncation of t to 16 bits, 2\ :sup:`-16` max \|f'\|
     - 0.25
   * - Total
     - 2.25

An exhaustive check of all 65,536 values of t16, at both ends of each
truncation interval, gives at most 1.95 units, and a relative error of at
most 1.28 x 10\ :sup:`-4` (2\ :sup:`-12.9`), which is about one step of the
12-bit fraction of P'.

Schedule
--------

One update takes exactly 16 real products. The shared multipliers (rfc_mult,
16 by 16 bits, signed) form groups of four, and MULT_COUNT = 4 G builds G
groups. Both G = 2 (MULT_COUNT 8) and G = 3 (MULT_COUNT 12) are implemented.
Each multiplier has two operand registers and a product register of its own.
The operand registers load at the end of cycle c - 1 with the values that the
stage owning the product takes at that edge, and the product register loads
their product at the end of cycle c, so an operand pair of cycle c gives its
product in cycle c + 1, as a product of cycle c's stage registers. The operand
select and its fanout lie in the cycle before the multiplication.

Issue follows a frame of four core cycles, counted by the sequencer's issue
phase (0 to 3), which the core domain reset clears. The phases in which the
issue register may hold an operation are the issue slots:

.. list-table::
   :header-rows: 1

   * - MULT_COUNT
     - Issue slots (phase of the issue register)
     - Group of a slot
     - Peak rate
   * - 8
     - 0 and 2
     - phase / 2
     - one operation in two cycles, 42.5 M/s
   * - 12
     - 0, 1 and 2
     - phase
     - three operations in four cycles, 63.75 M/s

The issue register passes the slot's group to the engine with the operation
(issue_group). The engine's first stage turns it into a one-hot tag, and
every pipeline stage carries that tag. Every product of an
operation runs on the four multipliers of its group, one product on each
multiplier in each of four cycles whose offsets from issue differ modulo 4.
A group's next operation issues exactly four cycles after its last, so the
operations of one group never want a multiplier in the same cycle, and the
groups never share a multiplier.

Cycles are counted from the issue cycle 0, in which the issue register holds
the operation and the bank read is presented. The state word is in the
bank's capture register in cycle 2.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Products (multiplier of the group)
     - Other work
   * - 1
     - x_i x_i (0), x_q x_q (1)
     -
   * - 2
     -
     - X, X_m and a; the line select of the state word, with the weight forced
       to zero when not enabled or out of range
   * - 3
     - P_m X_m (0)
     - the alignment a - E + 12 of U
   * - 4
     -
     - u24 and v = lambda24 + u24
   * - 5
     -
     - reciprocal: leading one, k, t16 and the table read
   * - 6
     - w_i x_i (0), w_q x_q (1), w_i x_q (2), w_q x_i (3)
     - reciprocal: interpolation, R; s_x and the normalized x
   * - 7
     - P_m R (1)
     - r
   * - 8
     -
     - P' with rounding and clamp; e, e16 and the 12-bit outputs
   * - 9
     - P'_m x_i 2\ :sup:`s_x` (2), -P'_m x_q 2\ :sup:`s_x` (3)
     - the shift h
   * - 10
     -
     - k_i and k_q
   * - 11
     - r12_i r12_i (2), r12_q r12_q (3)
     -
   * - 12
     - k_i e16_i (0), k_q e16_q (1), k_i e16_q (2), k_q e16_i (3)
     - p and the S difference
   * - 13
     -
     - T_i, T_q and S'
   * - 14
     -
     - rnd\ :sub:`h`\ (T), w', the state word, the output word and the bank
       write enables
   * - 15
     -
     - commit register

Each multiplier takes the products of four cycles whose offsets are 0, 1, 2
and 3 modulo 4:

.. list-table::
   :header-rows: 1

   * - Multiplier
     - Offset 1 mod 4
     - Offset 2 mod 4
     - Offset 3 mod 4
     - Offset 0 mod 4
   * - 0
     - x_i x_i (1)
     - w_i x_i (6)
     - P_m X_m (3)
     - k_i e16_i (12)
   * - 1
     - x_q x_q (1)
     - w_q x_q (6)
     - P_m R (7)
     - k_q e16_q (12)
   * - 2
     - P'_m x_i 2\ :sup:`s_x` (9)
     - w_i x_q (6)
     - r12_i r12_i (11)
     - k_i e16_q (12)
   * - 3
     - -P'_m x_q 2\ :sup:`s_x` (9)
     - w_q x_i (6)
     - r12_q r12_q (11)
     - k_q e16_i (12)

In any cycle the four stages that own a multiplier's products hold
operations issued at four different phases, so at most one of them holds an
operation of that multiplier's group. A multiplier takes the operands of the
stage that holds an operation of its group, and the stage that uses a product
takes it from the group named by its own group tag.

The engine depth D (rfc_pkg::ENGINE_DEPTH) is 15: the commit register holds
the operation in cycle 15 and the bank takes the write at the clock edge
that ends it. With D = 15 the commit writes of operations issued in phases
0, 1 and 2 fall in phases 3, 0 and 1. At MULT_COUNT 8 they fall in phases 3
and 1 and never meet a read. At MULT_COUNT 12 a read in phase 0 or 1 can
meet the write of an operation issued 15 cycles earlier, and the sequencer
stalls such a read (see *Design plan*, *Bank conflicts*). A read in phase 2
never meets a write.

Stage boundaries
~~~~~~~~~~~~~~~~

The boundaries above were set from slow-corner stage delays. The longest
stages are a multiplier with its operand select (cycles 1, 3, 6, 7, 9, 11
and 12), the reciprocal's leading one and table read (cycle 5), and the
weight step with its saturation (cycle 14). Each had to fit the core period
less the margin that the placed and routed runs of the previous pipeline
showed: 3% setup uncertainty (0.353 ns), 5% OCV on the data and clock paths,
the scan multiplexer at every capture flop (0.18 ns), clock skew within the
domain (up to 0.47 ns), and the growth from synthesis to the routed wires.
The cell-count run record gives the stage delays of the synthesized engine
and the margin that they leave.

MULT_COUNT
~~~~~~~~~~

MULT_COUNT is 8 or 12, and the engine stops elaboration for any other value.
For 9, 10 and 11 the products of an update no longer fall on whole groups:
the modulo schedule repeats only every 16 / gcd(16, MULT_COUNT) cycles (16
cycles holding 9 or 11 updates, 8 cycles holding 5), so every multiplier
would select among 8 to 16 operand pairs, and the issue slots and the bank
conflict pattern would differ from one slot of the frame to the next. Their
rates (47.8, 53.1 and 58.4 M/s) lie between those of 8 and 12, and the
required 32.8 M/s is met at 8 already, so they were left out.

A single-port bank takes one access per cycle, so above MULT_COUNT 8 the
peak rate holds only while the line read differs from the line that the
commit register writes in the same cycle:

.. list-table::
   :header-rows: 1

   * - Stream
     - MULT_COUNT 8
     - MULT_COUNT 12
   * - Lines in rotation (0, 1, 2, 3, 0, ...), or any order in which a read
       never meets a write of its line
     - 42.5 M/s
     - 63.75 M/s
   * - One line only
     - 42.5 M/s
     - 42.5 M/s

The interlock lowers these rates for a stream with few line-tone pairs (see
*Design plan*, *Bank conflicts*).

Operations and commit
---------------------

Every operation that enters the engine commits in cycle D. The commit
register loads all its fields together, and its control fields share one
reset whose assertion is synchronized, so a commit happens whole or not at
all.

.. list-table::
   :header-rows: 1

   * - Operation
     - commit_bank_we
     - commit_bank_wdata
     - commit_fifo_we and commit_pop
   * - OP_TONE, enabled and in range
     - the op's line
     - new state word
     - 1
   * - OP_TONE, disabled or out of range
     - none
     - (not written)
     - 1
   * - OP_WINDOW_WRITE
     - the op's line
     - win_wdata
     - 0
   * - OP_CLEAR
     - all four lines
     - all zero
     - 0

The tone_out word of a tone carries the corrected value and the estimate,
the tone and line of the operation, the corrected flag set and the
symbol_start bit of its tone_in word.

Engine ports
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - clk, rst_n
     - in
     - gated clk_core, and its reset with synchronized assertion
   * - issue_valid, issue_op, issue_group[1:0], issue_line[1:0], issue_tone[10:0], issue_word[63:0], issue_in_range
     - in
     - the operation and its multiplier group, registered by the sequencer, in issue slots only
   * - bank_rdata[3:0][63:0]
     - in
     - state bank capture registers, read in cycle 2
   * - win_wdata[63:0]
     - in
     - window write data, stable from issue to commit
   * - cfg_lambda[24:0], cfg_smooth_shift[2:0]
     - in
     - lambda24 = 2\ :sup:`24` - 2\ :sup:`24-n`, formed by the sequencer when it takes the set, and m
   * - commit_valid, commit_op, commit_line[1:0], commit_tone[10:0]
     - out
     - the committing operation
   * - commit_bank_we[3:0], commit_bank_wdata[63:0]
     - out
     - bank write
   * - commit_fifo_we, commit_fifo_wdata[63:0], commit_pop
     - out
     - output FIFO write and input FIFO release
   * - commit_bank_we_next[3:0]
     - out
     - the banks that the commit register writes in the next cycle, from the
       registers of cycle 14
   * - engine_busy
     - out
     - an operation is in cycles 1 to 15

Reference vectors
-----------------

model/gen_vectors.py writes tests/cases/update_vectors.txt from the model
with a fixed seed. Lines that begin with # are comments. Every other line
is one update, with eight fields separated by single spaces:

.. list-table::
   :header-rows: 1

   * - Field
     - Format
   * - n (lambda shift)
     - decimal
   * - m (smoothing shift)
     - decimal
   * - in range
     - 0 or 1
   * - state written
     - 0 or 1
   * - state word before
     - 16 hex digits
   * - tone_in word
     - 16 hex digits
   * - tone_out word
     - 16 hex digits
   * - state word after (equal to the word before when not written)
     - 16 hex digits

Each line stands alone. Runs of lines that chain one tone's state (a
converging run, and a zero common-mode run past the P clamp) carry the
previous line's new state as their state before. The file contains random
states and inputs over n = 1 to 10 and all m, disabled and out-of-range
tones, saturation of r, e, w and S, both P clamps, the rounding carry of
P', 170 updates with the common-mode value at zero and then restored, and
two converging runs.

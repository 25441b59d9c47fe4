..
   ---------------------------------------------------------------------------
   spec.rst
   Paint generator specification
   ---------------------------------------------------------------------------

#############################
Paint Generator Specification
#############################

========
1 Design
========

The paint generator computes the paint color of the pixels that the
rasterizer of a 2D vector graphics GPU covers. It returns four pixels per
cycle at 135 MHz to the compositor. The rasterizer sends span commands, each
naming a start pixel, a length and a paint. The generator reads the paint
record, loads the paint into four identical slices and deals the span's
pixels to them in turn, one pixel per slice per cycle.

Each slice maps its pixel through the paint's 3x3 transform, divides by w for
projective paints, and computes the sweep parameter of a linear, two-point
radial or conical gradient. Software folds the gradient's position, direction
and scale into the transform, so the sweep works in a canonical space with
narrow constants. The slice applies the spread mode, requests two adjacent
ramp entries and interpolates them into a premultiplied RGBA16 color. The top
level serves the eight ramp reads of each cycle from 8 ramp banks, broadcasts
an entry that several slices request, and assembles four colors into one
256-bit color beat. Paint records and ramps are loaded over a 32-bit AHB-Lite
port.

The design is implemented in IHP SG13G2 with the kit's standard cells and
single-port SRAMs, on OpenROAD-flow-scripts with the project's hook scripts.
The slice partition is hardened once and placed four times. The top level
holds the shared logic and all 10 SRAMs.

The port-level behaviour (ports, handshakes, address map, registers and the
outcome of colliding requests) is given in the Paint Generator Interface
document. This document gives the function, the formats, the pipeline and the
physical plan.

===================
2 Levels and Names
===================

2.1 Levels
==========

The design has two levels, listed in the following table. Each level has its
sign-off configuration in signoff/NAME.toml, which includes the
specification's limits in signoff/NAME.limits.toml. The planned cells are the
sizes as corrected after the first synthesis (section 19).

=======  ===========  ======================  =============  ==========================================
Level    Module       Instances               Planned cells  Macros
=======  ===========  ======================  =============  ==========================================
Slice    paint_slice  u_slice0 to u_slice3    43,000         none
Top      paint_gen    one                     31,000 own     8 RM_IHPSG13_1P_64x64_c2_bm_bist,
                                                             2 RM_IHPSG13_1P_256x64_c2_bm_bist,
                                                             4 paint_slice
=======  ===========  ======================  =============  ==========================================

Slice u_slice\ *k* computes lane *k* of every beat. The top parameter
RAMP_BANKS sets the number of ramp banks. Only 8 and 16 are supported, so
that the bank number is a bit field of the entry index. It was planned at 16
and is 8 by default since the first synthesis (section 19). With 8 banks two
ramps are resident and the throughput requirement is 3.2 pixels per cycle
instead of 3.5.

2.2 Clocks, Modes and Resets
============================

Clocks, resets and test inputs carry the names below in the RTL, the
constraints, the design descriptions and the limits.

============  ======================================  ========================  ==============
Name          Kind                                    Mode func                 Mode shift
============  ======================================  ========================  ==============
paint_clk     clock                                   7.407 ns (135 MHz)        40 ns (25 MHz)
fabric_clk    clock, AHB-Lite HCLK, asynchronous      10.0 ns (100 MHz)         40 ns
paint_rst_n   reset, active low, asynchronous input   both edges synchronized   held inactive
fabric_rst_n  reset, active low, AHB-Lite HRESETn     timed, 50% of the period  held inactive
scan_en       shift enable                            0                         1, 0 to capture
scan_mode     test mode                               0                         1
============  ======================================  ========================  ==============

paint_clk is twice the panel's 67.5 MHz pixel clock. fabric_clk is
asynchronous to paint_clk. Setup uncertainty is 3% of each period (0.223 ns on
paint_clk, 0.300 ns on fabric_clk, 1.2 ns in shift) and hold uncertainty is
50 ps. Setup is met at slow_1p08V_125C and hold at slow_1p08V_125C and
fast_1p32V_m40C, both with 5% OCV. Port delays count from the real clocks at
their mean register arrival, so no virtual clock is used. In shift mode
scan_en is left free in the constraints, so that its tree to every scan
flip-flop and clock gate is timed against the 40 ns clocks for the change
into capture and back.

==============
3 Span Command
==============

A span command is one 64-bit word on span_data, transferred on a paint_clk
edge at which span_valid and span_ready are both high. Its fields are given in
the following table.

=======  =================  ===============================================
Bits     Field              Meaning
=======  =================  ===============================================
11:0     x                  start pixel column
23:12    y                  row
35:24    length minus one   span length L is 1 to 4096 pixels
41:36    paint ID           record 0 to 63
63:42    reserved           ignored
=======  =================  ===============================================

Every span starts in lane 0 of its first beat, whatever the value of x.

============
4 Color Beat
============

A span of L pixels gives nb = floor((L + 3) / 4) color beats. Lane k
(k = 0 to 3) of beat j carries pixel x + 4j + k. Lane k is
color_data[64k+63:64k], and its channels are placed as in the following table.

=======  =======  ==============================================
Bits     Channel  Format
=======  =======  ==============================================
15:0     R        16-bit unsigned, premultiplied by A
31:16    G        16-bit unsigned, premultiplied by A
47:32    B        16-bit unsigned, premultiplied by A
63:48    A        16-bit unsigned
=======  =======  ==============================================

color_mask is 4'b1111 on every beat but the last of a span. On the last beat,
bit k is set for each lane with 4(nb - 1) + k < L. A masked lane carries 0 in
color_data. color_mask is 0 while color_valid is low, and color_data is then
not defined. Beats leave in span order. The handshake is given in the Paint
Generator Interface document, section 3.

==============
5 Paint Record
==============

The generator holds 64 paint records. A record is eight 64-bit words, read as
16 fields of 32 bits. Field f(2i) is bits 31:0 of word i, and field f(2i+1) is
bits 63:32. The fields are listed below.

=========  ===================  ==============================================
Field      Name                 Format
=========  ===================  ==============================================
f0 to f2   m00, m01, m02        s7.24, 32 bits
f3 to f5   m10, m11, m12        s7.24, 32 bits
f6 to f8   m20, m21, m22        s7.24, 32 bits
f9 to f14  k0 to k5             gradient constants, bits and formats per
                                sweep (section 7.5), other bits ignored
f15        control              bit fields in the next table
=========  ===================  ==============================================

The transform maps the pixel centre (X, Y, 1) to (U, V, W) with the rows
(m00, m01, m02), (m10, m11, m12) and (m20, m21, m22). The control field holds
the bits given in the following table. Bits not listed are ignored.

=======  ==========  ========================================================
Bits     Name        Values
=======  ==========  ========================================================
1:0      sweep       0 linear, 1 radial, 2 conical, 3 treated as linear
3:2      spread      0 pad, 1 repeat, 2 reflect, 3 treated as pad
5:4      ramp        ramp number, bit 5 ignored with 8 banks
6        projective  1 divides U and V by W
7        focal       1 selects the focal form of the radial sweep
11:8     beat cost   crossbar cycles per beat that software guarantees
                     (section 10), 0 for unknown
=======  ==========  ========================================================

Words 0 to 3 of each record are held in paint store 0, and words 4 to 7 in
paint store 1. Word i of record p is at address 4p + (i mod 4) of its store.

=================
6 Ramps and Banks
=================

A ramp has 256 entries of 64 bits, each an RGBA16 color placed as a color
lane (section 4). With B = RAMP_BANKS ramp banks, entry e of ramp r is held in

::

   bank = e mod B
   word = (256 / B) * r + (e div B)

Each bank has 64 words, so the number of resident ramps follows from B, as
given below.

==========  ===============  ====================  ====================
RAMP_BANKS  Resident ramps   Bank of entry e       Word of entry e
==========  ===============  ====================  ====================
16          4 (0 to 3)       e[3:0]                16r + e[7:4]
8           2 (0 and 1)      e[2:0]                32r + e[7:3]
==========  ===============  ====================  ====================

The two entries of one lane (e and its neighbour e1, section 7.7) lie in two
adjacent banks, or in one word when e1 equals e. Both always name the same
ramp.

=====================
7 Per-Pixel Function
=====================

The function below is bit-exact. The reference model and the RTL both
implement it, and the testbench compares every color bit for bit.

7.1 Notation
============

All arithmetic is on unbounded signed integers. The operator ``>>`` is an
arithmetic shift toward minus infinity, and ``&`` is a bitwise AND on the
two's-complement value. ``shr(z, s)`` is z >> s for s >= 0 and z << -s for
s < 0. ``wrap(x, n)`` wraps x to an n-bit two's-complement value and
``clamp(x, lo, hi)`` saturates. A format sI.F is signed with I integer bits
(sign not counted) and F fraction bits, and uI.F is unsigned. A 32-bit record
field is taken as a signed value. A gradient constant k0 to k5 is taken from
the bits that section 7.5 gives it, sign-extended from the top one of them
when its format is signed.

7.2 Coordinates
===============

Pixel centres are taken in half-pixel units. For lane k of a span at (x, y),
X2 = 2(x + k) + 1 and Y2 = 2y + 1. The start value of each of U, V and W uses
its transform row (a, b, c), with (m00, m01, m02) for U, (m10, m11, m12) for V
and (m20, m21, m22) for W:

::

   start = wrap(((a * X2 + b * Y2) >> 1) + c, 40)        # s15.24

The n-th pixel of the lane (n = 0, 1, ...) has U = wrap(start_U + n * (4 * m00), 40),
and likewise V with m10 and W with m20. The top computes the start of lane 0
and adds k * m00 for lane k, which gives the same values.

7.3 Perspective
===============

The slice reduces (U, V, W) to (u, v) in s7.16, 24 bits, with
sat24(z) = clamp(z, -2^23, 2^23 - 1).

::

   affine (projective = 0):
     u = sat24(U >> 8)
     v = sat24(V >> 8)

   projective (projective = 1):
     if W <= 0: the pixel is void, u = v = 0
     else:
       (p, y) = recip(W)
       Us = U >> 12                                  # s15.12, 28 bits
       Vs = V >> 12
       u  = sat24(shr(Us * y, p - 12))
       v  = sat24(shr(Vs * y, p - 12))

1/W is about y * 2^-(p + 16) and Us keeps 12 fraction bits of U, so the shift
by p - 12 leaves the quotient in units of 2^-16. p takes any value from 0 to
39, so the shift runs from 12 bits left to 27 bits right.

7.4 Reciprocal
==============

recip(N) takes an integer N >= 1 and returns a shift p and a 16-bit mantissa
y, with 1/N close to y * 2^-(p + 16). It normalizes N to 16 significant bits,
takes a 10-bit seed from a table of 64 entries and refines it by one Newton
step:

::

   p   = N.bit_length() - 1
   n16 = (N << (15 - p)) if p <= 15 else (N >> (p - 15))   # u1.15 in [2^15, 2^16)
   i   = (n16 >> 9) & 63                                   # 6 bits below the leading one
   y0  = SEED[i]
   t   = (n16 * y0) >> 9
   e   = 2^17 - t
   y   = (y0 * e) >> 10
   return (p, y)

The seed table is computed in integers as

::

   SEED[i] = (2^18 + (129 + 2i)) // (2 * (129 + 2i))      # SEED[0] = 1016, SEED[63] = 514

which is round(2^17 / (129 + 2i)), the reciprocal at the centre of each
interval. The RTL table is generated from this rule by a committed script.
For N below 2^16, y lies between 5 units below and 1 unit above
2^(p + 16) / N. A power of two gives y = 65532, so y always fits 16 bits.

recip is used three times: on W for perspective, on s in the focal radial
sweep, and on the larger offset in the conical sweep. A caller whose operand
is not positive passes N = 1 and marks the pixel void itself.

7.5 Sweep
=========

The sweep maps (u, v) in s7.16 to the gradient parameter t in s15.16, wrapped
to 32 bits. It works in a canonical gradient space, which software sets up
by folding a translation, a rotation and a scale into the transform. No sweep
then needs a general dot product or a multiply by a or 1/a. The canonical
spaces are the following:

- linear: the gradient runs along +u, and t is a multiple of u plus an
  offset;
- radial: the start centre is at the origin, the end centre lies on +u, and
  the space is scaled so that a = \|c1 - c0\|^2 - (r1 - r0)^2 is +1 or -1,
  except in the focal form, whose scale is free;
- conical: the centre is at the origin.

The rules that build a record from the user's geometry are given in the Paint
Generator Integration Notes, section 5. The constants of each sweep are given
in the following table. Every bit of f9 to f14 that the table does not name
is ignored.

=======  =====  =====  ======  =================================================
Sweep    Field  Bits   Format  Constant
=======  =====  =====  ======  =================================================
linear   k0     15:0   s3.12   scale of u
linear   k2     23:0   s7.16   offset
radial   k0     15:0   s3.12   scaled centre offset, negated for a = -1
radial   k2     23:0   s7.16   scaled r0 * (r1 - r0), negated for a = -1
radial   k3     23:0   s7.16   scaled r0 squared
radial   k4     23     flag    1 for a = -1, 0 for a = +1, ignored when focal
conical  k0     15:0   u0.16   start angle in turns
conical  k1     15:0   s7.8    turns scale
=======  =====  =====  ======  =================================================

Linear and radial sweeps begin with the same product:

::

   b = ((k0 * u) >> 12) + k2                     # units 2^-16, 28 bits

Linear (sweep 0, and sweep 3) takes it as the result:

::

   t = wrap(b, 32)

Two-point radial (sweep 1) solves a t^2 - 2 b t + c = 0 for its larger root,
or takes the focal form when control bit 7 is set:

::

   us = u >> 4
   vs = v >> 4                                   # s7.12, 20 bits
   c  = ((us * us + vs * vs) >> 8) - k3          # units 2^-16, 33 bits
   if focal:          D = b * b
   elif k4[23] == 0:  D = b * b - (c << 16)      # a = +1, units 2^-32
   else:              D = b * b + (c << 16)      # a = -1
   if D < 0: void
   r = isqrt(D)                                  # floor(sqrt(D)), units 2^-16
   s = b + r
   focal = 0:  t = wrap(s, 32)
   focal = 1:  if s <= 0: void
               else: cs = clamp(c, -2^27, 2^27 - 1)
                     (p, y) = recip(s)
                     t = wrap((cs * y) >> p, 32)

With a = +1 the larger root is b + sqrt(b^2 - c). With a = -1 the roots are
-b plus or minus sqrt(b^2 + c), so software negates k0 and k2, and with the
negated b the same sum b + r is the larger root. The focal form computes
c / (b + sqrt(b^2)), which is c / (2b), the only root when a = 0 (the focus on
the end circle). It is void wherever b <= 0. c is clamped to 28 bits there,
so that the quotient and the conical ratio share one 28 by 17 bit multiplier.
Software sets the focal bit when the magnitude of a, before scaling, is below
1/64, and must set it when a is 0.

Conical (sweep 2) takes the angle of (u, v) in turns, from +u toward +v:

::

   ax = |u|, ay = |v|
   if ax == 0 and ay == 0: ang = 0
   else:
     mn  = min(ax, ay)
     mx  = max(ax, ay)
     (p, y) = recip(mx)
     q   = min((mn * y) >> p, 65536)             # mn / mx in u0.16
     i   = q >> 10
     f   = q & 1023
     val = ATAN[i] if i == 64 else ATAN[i] + (((ATAN[i+1] - ATAN[i]) * f) >> 10)
     a1  = 16384 - val if ay > ax else val
     a2  = 32768 - a1  if u < 0   else a1
     a3  = 65536 - a2  if v < 0   else a2
     ang = a3 & 0xFFFF
   t = wrap(((ang - k0) * k1) >> 8, 32)

The arctangent table has 65 entries, ATAN[i] = round(atan(i / 64) / (2 pi) * 65536)
for i = 0 to 64, with ATAN[64] = 8192. Like the seed table it is generated by a
committed script. The difference ang - k0 is not reduced to one turn, so t
steps on the +u axis whatever the start angle.

7.6 Void Pixels
===============

A pixel is void when its W is not positive under a projective paint, when the
radial discriminant D is negative, or when s is not positive in the focal form.
A pixel made void by the perspective stays void through the sweep. A void
pixel has t = 0, carries a void flag down the pipeline, requests entries 0
and 1 of its paint's ramp with f = 0, and leaves as color 0 in all four
channels.

7.7 Spread and Entry Pair
=========================

The spread mode maps t (s15.16) to a ramp position tc in u0.16, which gives the
entry pair and the interpolation fraction:

::

   pad:     tc = clamp(t, 0, 65535)
   repeat:  tc = t & 0xFFFF
   reflect: m = t & 0x1FFFF
            tc = m if m < 65536 else 131071 - m
   e  = tc >> 8
   f  = tc & 255
   e1 = (e + 1) & 255   under repeat
   e1 = min(e + 1, 255) under pad and reflect

The slice requests entry0 = {ramp, e} and entry1 = {ramp, e1}, 10 bits each
(ramp in bits 9:8, entry in bits 7:0). Both name the paint's ramp under every
spread mode, and the top asserts that they do.

7.8 Interpolation
=================

With c0 read from entry0 and c1 from entry1, each 16-bit channel is

::

   out = c0 + (((c1 - c0) * f) >> 8)

where c1 - c0 is a signed 17-bit value. The result lies in 0 to 65535. A void
pixel gives 0 in all four channels.

7.9 Limits of the Record Format
===============================

The canonical space and the narrow fields limit the gradients that a record
can hold exactly. The limits are the following:

- Every transform entry is s7.24, so each row constant must lie within
  plus or minus 128 after software has folded the canonical space into the
  transform. A rotation mixes the U and V rows and can raise a constant up to
  sqrt(2) times the larger of the two. A linear record moves the excess into
  k2. A radial record has no free term, so a radial paint with a row constant
  beyond plus or minus 128 after rotation and scaling cannot be encoded, and
  software treats it as an error.
- The ordinary radial form needs \|c1 - c0\| < 8 sqrt(\|a\|), in the gradient
  space before scaling, so that the scaled centre offset fits k0 (s3.12).
  r0^2 / \|a\| and \|r0 (r1 - r0)\| / \|a\| must be below 128 to fit k3 and k2.
  A gradient that fails these has no exact record.
- The focal form is exact only for a = 0. A near-focal gradient,
  0 < \|a\| < 1/64, drawn in the focal form gets c / (2b) in place of its own
  root, and the region behind the focal point (b <= 0) is void, where a 2D
  canvas paints it with the colors of large t.
- In the focal form c saturates at 28 bits, so t is exact only where
  \|u^2 + v^2 - k3\| < 2048, about 45 units of the scaled space around the
  origin. Beyond it the magnitude of t comes out too small.
- The radial squares take u and v at 2^-12, as does the projective division
  (section 7.3). At unit scale, where t = u, this is one sixteenth of a ramp
  entry.

7.10 Multipliers
================

Every multiply is as narrow as a ramp of 256 entries with an 8-bit fraction
allows. The kit has no adder cell, so a multiplier costs about 7 to 10 cells
per partial-product bit. The first slice, with full-width products and a
general radial sweep, synthesized far above the specification's size limit.
The products of one slice are given in the following table, with the
partial-product (PP) bits of all copies. The sweep shares a product between sweep types
where the type makes them exclusive.

=================================  ===========  =====  ============  =============================
Product                            Operands     Count  PP bits       Use
=================================  ===========  =====  ============  =============================
Us * y, Vs * y                     28 x 17      2      952           perspective quotient
n16 * y0, y0 * e                   16 x 10,     2      660           reciprocal, one in the
                                   10 x 17                           perspective, one in the sweep
k0 * u                             16 x 24      1      384           b, linear and radial
us * us, vs * vs                   20 x 20      2      800           radial c
b * b                              28 x 28      1      784           radial discriminant
cs * y or mn * y                   28 x 17      1      476           focal quotient or conical
                                                                     ratio
(ATAN[i+1] - ATAN[i]) * f          8 x 10       1      80            conical table interpolation
(ang - k0) * k1                    17 x 16      1      272           conical turns scale
(c1 - c0) * f                      17 x 8       4      544           interpolation, per channel
Total                                                  4,952
=================================  ===========  =====  ============  =============================

The square root, of 28 result bits, is formed digit by digit and holds no
multiplier.

=====================================
8 Pipeline and Latency Budget
=====================================

8.1 Paint Record and Setup
==========================

The top reads a record in four cycles, one word from each paint store per
cycle. An AHB access to a paint store is granted in a cycle with no record read
and no span commit, hit or miss, so that the grant does not wait for the
paint ID compare. It keeps the paint ID of the paint loaded in the slices and skips the
record read when the next span uses the same paint and no AHB write has
touched that record since its last read started. For each span the top
computes the start of lane 0 (section 7.2) and sends each lane's start to its
slice over the setup bus, where it waits in a start queue.

The lane start forms the rows U, W and V on three consecutive cycles, each in
two stages. Stage 1 reduces the row's products and the lane offsets to a sum
and a carry word per lane in carry-save form, and stage 2 adds the two words
of each lane in a Kogge-Stone prefix tree. The area mapping turns a plain sum
of 41 bits into a ripple chain that misses the cycle once placed, so every
prefix level is kept as a net. The stage-1 row select comes from local
flip-flops, the W select loaded from the U row flag and the V select from the
W select, because the span control always forms W in the cycle after U and V
in the cycle after W. The select is held one-hot in eight copies, each of
which drives four bits of every row, since one select flip-flop and its buffer
tree took 1.5 ns of the placed stage-1 path. Lane 3 adds its offset 6a as 2a
and 4a beside the last row of the fourth 3:2 level, so that it is no deeper
than lanes 1 and 2. Assertions check that the local selects agree with the
span control's row flags.

Each slice holds two paint contexts, each a full set of the constants that its
stages use. The setup bus writes a free context, and each pixel carries its
context number down the pipeline, so that every stage reads the constants of
its own pixel's paint. A context is freed when the crossbar has served the
last beat of the last span of its paint. A new paint waits while no context
is free, so only a shape shorter than the front section costs a bubble.

8.2 Slice
=========

A slice accepts one pixel per cycle and has a fixed depth for every paint type.
Its units, in pipeline order, are the following:

1. Coordinate stepper (slice_stepper), which holds the start queue and adds
   four times the first transform column for each pixel of the lane.
2. Perspective (slice_perspective), which forms recip(W) and the products
   u and v. Affine pixels pass with the same latency.
3. Sweep (slice_sweep). It holds the product b shared by linear and radial
   paints, the radial squares and discriminant, its square root (slice_isqrt),
   a reciprocal shared by the focal quotient and the conical ratio, and the
   conical angle (slice_atan). The sweep types share multipliers where they
   are exclusive (section 7.10).
4. Spread (slice_spread), which gives the entry pair and the fraction.
5. Ramp port (slice_ramp_port), which holds the request register and an
   in-order fraction FIFO of 16 entries. The FIFO is pushed when a valid
   request is loaded and popped when the response arrives, because the ramp
   latency grows with queueing, bank conflicts and AHB accesses.
6. Interpolator (slice_interp), which blends the two entries.

Units 1 to 5 form the front section and unit 6 the back section. Wide
multiplies (more than about 16 by 16 bits) take two stages, with partial
products registered, because the kit has no adder cell and a 3:2 compressor
level costs about 0.55 ns at the slow corner. Each stage holds about 5.5 ns of
logic at the slow corner.

8.3 Ramp Read Path
==================

The ramp read path of every slice has the registers given below, counted from
the slice's request register.

====  ==================================================================
Edge  Register
====  ==================================================================
0     slice request register
1     head slot of the request queue in the top, beside that slice
2     repeater at the pair channel's mouth, after arbitration in the side
      channel
3     SRAM, address and enables at its pins
4     bank data register beside the SRAM data pins
5     port register beside the slice, after the one-hot return select
6     slice response register
====  ==================================================================

The read takes 6 cycles (RAMP_READ_DEPTH) for every slice against the
specification's bound of 7, and the project's ramp latency check measures 6 on
each of the four slices. The repeater stage keeps the wires from the
arbitration to the SRAMs short. Every pair channel has its own repeaters for
the bank commands, the AHB access and its write data, followed by the SRAM
enable gating and the address select. A held command is sent again from the
arbiter's command register, so the repeaters have no enable. The bank data
register sits at the SRAM pins with no logic before it, because the SRAM's
clock-to-output is 5.15 to 5.25 ns of the 7.407 ns period at the slow corner.

Each side channel holds its own copy of the request queue control, with its
own store pointers, counts and head-slot state, and pushes on the valid bit of
one of its own slices. The slices run in lock step, and an assertion checks
that the two copies agree. Each lane's queue holds a store of 6 beats and two
head slots, 8 beats in all. The arbiter works on one head slot while the next
beat loads into the other, and every slot load enable comes from registers.

An AHB ramp access is taken when no other access is in progress and the SRAM
enables are not blocked for reset, without waiting for the slices' return
credit. It reaches its bank one edge after the take through the pair
channel's repeaters. A beat command taken at the same edge leaves that bank
out, and a held command that needs the bank waits one more cycle. The access
completes (acc_done) 4 edges after the take, and read data is valid in that
cycle. A write taken in the cycle before the reset blocks the SRAM enables
still reaches the SRAM, because its repeater has no reset.

8.4 Latency Budget
==================

Latency is the number of paint_clk cycles from the edge that accepts a span to
the edge that transfers its first color beat, with color_ready high at every
edge since the generator last had no accepted span undelivered. The
specification's bound is 56 cycles, the depth of the compositor's coverage
FIFO, and it holds in every case in which the records' beat costs are
truthful. The path of a span that meets no wait at the crossbar is given in
the following table, with the depths of the RTL (rtl/pg_pkg.sv and the top's
constants).

===============================================================  ======
Segment                                                          Cycles
===============================================================  ======
Transfer to the deal register, record read                       7
Transfer to the deal register, paint cached                      4
Deal register to capture in the slice                            1
Front section, SLICE_FRONT_DEPTH                                 23
Ramp read, RAMP_READ_DEPTH                                       6
Back section, SLICE_BACK_DEPTH                                   2
Collector into a port register, and its transfer                 2
===============================================================  ======

The front section holds the perspective
(PERSPECTIVE_DEPTH = 6, of which the reciprocal takes RECIP_DEPTH = 4), the
sweep (SWEEP_DEPTH = 15) and two edges for the stepper and the request
register. From the deal register to the color transfer the path counts

::

   T = 1 + 23 + 6 + 2 + 2 = 34 cycles

so a span whose record must be read has a latency of 7 + 34 = 41 cycles
without wait. The remaining 56 - 34 = 22 cycles
are ADMIT_BUDGET. Section 10 shares them between the deal delay, the wait for
earlier beats at the crossbar, the first beat's own extra crossbar cycles and
paced AHB accesses. The top derives ADMIT_BUDGET from the package depths, so
each stage that timing closure adds lowers it by one.

The testbench fails a run in which a first beat transfers more than 56 cycles
after its span, with color_ready high. In the sign-off bench run of the RTL at
commit e8f908a (bench group) every run
passes, and the largest latency is 45 cycles (bench figure
bench_max_span_latency_cycles), in the latency, latency_sweep, ahb and
reset_fabric runs. The latency_sweep run gives 45 with its ramp read and 45
without it, and the workload run 42. The project's latency stress check
(random mixes of steep and cost-1 spans with paced ramp reads, seeds 1 to 4,
outside the bench) gives 54 on the same RTL (seeds 1 to 8).

=======================================
9 Flow Control and Section Enables
=======================================

The four slices work in lock step on beats of four pixels. No combinational
path crosses the slice boundary. Every slice output comes from a register, and
every slice input goes to a register or a clock gate.

Each slice section is stopped by its own clock gate near the slice's clock
root. The gate enables (front_enable and back_enable) are registered in the
top, one copy per slice with equal values. The front section stops only when
a beat that the next two edges take from its last stage would not fit in the
top's request queue for that slice (eight beats) or in the fraction FIFO, so a
stop holds a beat at the exit of a full queue, together with every beat behind
it. The back section stops when the output FIFO is nearly full. A stopped section keeps every register. The top counts an
output of a section once, in the cycle after an edge at which that section's
enable was 1, and holds each input until an edge with the enable at 1.

The top keeps a copy of each section's occupancy, so the enables also run a
section until it has drained when no new beat follows, and stop both sections
of an idle slice. No SRAM read is issued whose data could not be captured and
held, and the number of requests outstanding per slice stays at most 16 less
the enable latency margin.

The color output holds five beats: two port registers and a FIFO of three
slots behind them. The port registers take turns on the color port behind a
2:1 select, whose select flip-flop toggles on every transfer, so color_mask
and color_data leave through one multiplexer. A port register loads only
while it is free, from the FIFO head, or from the beat leaving the back
section when the FIFO is empty. The crossbar stop (out_stop) is registered
from two or more beats held, the port registers included, and at most three
more beats arrive after it rises.

color_ready has the specification's input budget of 3.7 ns. It reaches only
control flip-flops (the port select, the beat counts, color_valid, out_stop
and the enable flip-flops) and never a data input or a clock gate. Every
clock-gate enable of the color output comes from a flip-flop set one cycle
ahead. color_valid is a flip-flop, and color_mask is the selected mask gated
by color_valid.

The crossbar serves the eight requests of a beat in one cycle when they need
at most one word of each bank. It reads each bank's distinct word once and
broadcasts it to every request for that word. When requests need different
words of one bank, the beat takes further cycles, one per extra word in the
busiest bank. Because e and e1 of one lane lie in different banks, a bank sees
at most four distinct words per beat, and a beat takes at most four cycles.

=================
10 Span Admission
=================

10.1 Rule
=========

A record's beat cost c (control bits 11:8) is the number of crossbar cycles
per beat that software guarantees for every span of that record, from the
steepest ramp slope that the record can produce. The value 0 means unknown
and counts as 4. The cost is known only once the record has been read, which
is after the span has been accepted, so the decision takes the new span's
first beat at cost 4, the most that a beat can take. The span's own cost is
booked afterwards, from the record's control word during the record read, or
from the paint context when the paint is cached. Costs above 4 are booked as
they stand, which is more than a beat can take and never too little.

For the beats that have been accepted but not yet read by the crossbar, the
top keeps the counts given in the following table. A beat is served when the
crossbar has taken its last read command into the pair channels' repeaters,
and the served pulse is registered in the cycle after that command's SRAM
edge.

=======  ========================  ===========================  ==================================
Count    Grows                     Falls                        Meaning
=======  ========================  ===========================  ==================================
N        by nb at acceptance       by 1 per beat served         owed beats
X        by nb (c - 1) at booking  by c - 1 per beat served,    owed crossbar cycles beyond one
                                   one cycle after the serve    per beat
late     by nb (c - 1) at booking  by c - 1 per beat entering   excess of the owed beats that are
                                   the request queues, counted  not yet in the request queues
                                   two cycles after the push
u        by nb at acceptance       by 1 per beat captured       beats ahead that the slices have
                                   by the slices                not captured yet
=======  ========================  ===========================  ==================================

X and late are never below their true values, because a beat's excess is taken
off after the beat has left the crossbar or entered the queues. The delay keeps
the context compare and the cost select off the counts' adders, and it can
only hold a span back for a cycle. The constants and delays of the rule are given in the
following table.

=============  ======  ==============================================================
Name           Value   Meaning
=============  ======  ==============================================================
T              34      deal register to color transfer without wait (section 8.4)
ADMIT_BUDGET   22      56 - T
READ_LIMIT     48      ADMIT_BUDGET + SLICE_FRONT_DEPTH + 3, the last edge after the
                       transfer at which the crossbar may take the first beat's
                       last read command
D              4 to    cycles from the transfer to the first deal, 4 when the paint
               larger  is cached, 7 when its record must be read, or the beats
                       still to be dealt if more, and 1
                       more when exactly one beat is in flight and none is left to
                       deal, because the front section may drain and must wake up
LEAD           7, 10   lead of the first beat's capture over every earlier beat when
                       u = 0, one less than the deal lag of 8 (cached) or 11 (record
                       read) edges from the start of the decision cycle
a              2       AHB ramp accesses allowed for in the window
HOLD           9, 10   beats owed from which a held beat can delay the first beat
                       after it has been dealt, 9 when the paint is cached and 10
                       when its record must be read
G              0 to    empty places between the oldest beat in the front section
               35      and the first beat (the front section's empty stages below
                       that beat and the deal register at t0, and max(0, 4 +
                       DEAL - beats still to be dealt), where DEAL is 4 or 7
                       and the 4 counts D's wake cycle always)
GAP_FREE       4       empty places behind a held beat that cost nothing
=============  ======  ==============================================================

A span is committed only when all of the following hold:

1. the paint domain is out of reset;
2. at most 7 beats are still to be dealt ahead of it, the start queues have
   room, and its paint is cached or a paint context is free;
3. N + X + 4 + a <= READ_LIMIT + 3, that is N + X <= 45;
4. late' + D <= ADMIT_BUDGET - 3 - a, that is late' + D <= 17, where late' is
   late less LEAD (never below 0) when u = 0 and fewer than HOLD beats are
   owed, and late otherwise;
5. with HOLD or more beats owed, N + X + G - GAP_FREE <= 45, that is
   N + X + G <= 49.

The decision is made on the state one edge ahead and registered, so it starts
three edges before the transfer. At the port, span_valid and span_data land in
registers before any logic. A span registered with span_ready low is still
offered, since the rasterizer holds it, and it is checked. When it is
committed, span_ready rises for one cycle and the span transfers at the next
edge. span_ready rises only for a span held in the port register, so the port
needs no buffer of its own, and every span waits at the port, not inside, as
the rule requires. An idle generator (nothing owed, nothing to deal and no
record read running) accepts any span.

While any beat is owed, the paint side of the clock crossing passes at most
one AHB ramp access to the crossbar in any 48 cycles, counted from the last
access, and the AHB transfer waits meanwhile. With no beat owed, ramp accesses
are passed at once.

10.2 Derivation
===============

Let x be the first beat of the new span, t0 the start of its decision cycle
and E0 its transfer edge, t0 + 3. The crossbar takes the last read command of x into the
repeaters at an edge I, and its color transfers 8 edges later (SRAM, bank
data, port and response registers, back section and color port), so the bound
holds when I <= E0 + READ_LIMIT.

The crossbar reads beats in order, and at most one new beat reaches its
request queues per cycle. With color_ready high it is busy whenever a beat is
queued, except for one cycle per paced AHB access, and the fraction FIFO never
stops the front section, because it holds the queue's eight beats and at most
five beats past the crossbar. The beats ahead of x are either in the queues at
t0 or still to arrive. The queued ones are read within N + X cycles of t0 (a
beat is counted as served a cycle after the SRAM edge of its last reads, so
the count is high by two beats at most). x then needs its own 4 cycles and a
bus accesses, which gives condition 3. A beat still to arrive reaches the head
of the queues at least as many cycles before x as there are beats between
them, so these beats delay x by no more than their excess, late. When u = 0
every earlier beat was captured by t0 and x is captured 8 or 11 edges after
t0, and without a stop the fixed front depth keeps that lead up to the
crossbar, which takes LEAD off late. x reaches the head at most D + 25 edges
after E0 (25 = 1 + SLICE_FRONT_DEPTH + 1), and
late' + D + 25 + 4 + a <= READ_LIMIT gives condition 4.

A front stop holds a beat b at the last stage while the queue holds the eight
beats ahead of it, and with b every beat behind it, the deal register and the
beats still to be dealt included. b enters the queue 4 edges after the
crossbar pops the beat eight places ahead of it: the count falls at the pop,
the next cycle plans the enable for the edge after, and b is pushed in the
cycle after that edge. A beat that trails b by g stages reaches the head at
least g edges after b. Meanwhile the crossbar has at least one cycle of work
for each of the seven beats between the popped beat and b and for each beat
between b and x, so x reaches the head at most E - GAP_FREE cycles after the
crossbar has finished the beats ahead of it, where E is the number of empty
places between b and x. E is at most G, which counts the empty places below
the oldest beat in the front section at t0 and those that the 3 + DEAL
edges up to the deal of x add, and one more for the wake cycle, less the
beats still to be dealt. On the path
of condition 3 this gives N + X + G - GAP_FREE <= 45, which is condition 5.
On the path of condition 4, the beats that arrive after t0 delay the pop that
releases b by no more than their excess, so x reaches the head at most
late - GAP_FREE cycles after the time it would have without stops. Condition 4
covers that without the lead, but not with it, because a stop can remove the
empty places that the lead counts on.

A hold can delay x only while x or a beat still to be dealt ahead of it waits
behind the held beat. A held beat found the queue full, so the crossbar was
busy from t0 until it popped the beat eight places ahead, and every beat takes
at most 4 cycles. The i-th beat owed at t0 is therefore released at most
4(i - 8) + a + 2 edges after t0, and a beat still held once x has been dealt,
at t0 + 3 + DEAL or later, is at least the (9 + floor((DEAL - 1) / 4))-th, that
is HOLD. A beat still to be dealt ahead of x makes at least ten beats owed,
which is at least HOLD too. With fewer than HOLD beats owed no hold reaches x,
and conditions 3 and 4 with the lead hold as derived above.

The window from t0 to I is at most 51 cycles. Two paced ramp accesses taken
while beats are owed are at least 48 cycles apart, so at most two fall within
it, and a = 2. An idle generator has nothing ahead, so a span accepted there
transfers its first color after at most 7 + T + 3 = 44 cycles.

A limit on the owed cycles alone cannot hold the bound without losing
throughput. For example, a span P of 20 beats of cost 2 accepted into an idle
generator holds the crossbar for 40 cycles once its first beat arrives. A
span accepted 20 cycles after P, with 40 cycles owed, has its first beat
arrive while P is still being read and waits about 20 cycles. A limit that is
safe in every such case would also stall spans of cost 1 at every span
boundary.

Beat costs above the truth lose throughput but never break the bound. A cost
below the truth can break it, and the RTL does not check it.

=========================================================
11 Throughput and the Sustained Mixed-Gradient Workload
=========================================================

Peak throughput is one beat of four pixels per cycle. Throughput is the number
of pixels out divided by the cycles from the first span accepted to the last
color beat, with color_ready high. The specification's limit is 3.5 pixels per
cycle with 16 banks and 3.2 with 8, on the sustained mixed-gradient workload,
whose parameters are given in the following table.

=================================  ===========================================
Parameter                          Value
=================================  ===========================================
Shapes                             fixed, seeded list, one paint per shape
Spans per shape                    8 to 64, on consecutive lines
Span length                        uniform, 8 to 256 pixels
Sweep mix                          40% linear, 35% radial, 25% conical
Projective transform               10% of the shapes
Spread modes                       equal shares of pad, repeat and reflect
Gradient length                    uniform, crossing its ramp in 32 to 1024
                                   pixels
Beat cost                          each span names a copy of its shape's
                                   paint that declares the span's own cost
AHB traffic                        none
Pixels                             at least 40,000
=================================  ===========================================

The loss sources and their estimates are the following:

- Partial last beats. The mean span has 132 pixels and wastes 1.5 lanes of its
  last beat on average, which costs 1.1%.
- Paint changes. The record read (4 cycles) and the setup of the next paint
  overlap the previous shape through the second context, so a change costs a
  bubble only when the shape is shorter than the front section.
- Bank conflicts. Four adjacent pixels spanning s entries each need 3s + 2
  consecutive entries. They fall into distinct banks or shared words while
  3s + 1 < B, so with 8 banks a linear gradient costs one cycle per beat up
  to 2 entries per pixel, a ramp length of about 128 pixels, and with 16
  banks up to about 5 entries per pixel. Steeper gradients cost two cycles or
  more per beat.
- Admission. A span behind spans of cost 1 is taken as soon as its first beat
  can be dealt, with no loss. Behind a span of cost c > 1 the rule must assume
  the declared cost for every owed beat, while most beats of such a span take
  one crossbar cycle. The next span is then taken later than the true work
  allows, and the crossbar idles for the difference before its first beat
  arrives. Where a costly span fills the queues, conditions 4 and 5 of
  section 10.1 also allow for beats held at the front section's exit, which
  holds the next span back further.

The workload run gives 3.495 pixels per cycle at RAMP_BANKS = 8 in the
sign-off bench run of the RTL at commit e8f908a (bench group), against the requirement of 3.2 with 8 banks. The run fails below the
specification's throughput for the bank count of its case (3.2 pixels per
cycle with 8 banks, 3.5 with 16), and fails if color_ready is not held high.
The figures of that run are given in the following table.

==================================================  ========
Workload run                                        Count
==================================================  ========
Spans accepted and completed                        326
Beats                                               10,798
Pixels                                              42,711
Busy window, cycles of 7.408 ns                     12,220
Window cycles beyond one per beat                   1,422
==================================================  ========

The cycles beyond one per beat are the extra cycles of conflicting beats,
admission waits, the intake of short spans whose record must be read, and the
pipeline fill at the start. The run does not split them. On an earlier RTL
with a 5-cycle ramp read and a front section of 22, the split gave 353
conflict cycles and 656 idle cycles, of which about 570 were admission waits
after spans whose declared cost exceeds the true cost of most of their beats,
in stretches of 5 to 25 cycles (about 13 on average). The same earlier RTL
gave 3.863 pixels per cycle with the workload generated for 16 banks, in a run
outside the sign-off configuration, which has not been repeated on the current
RTL.

A conical paint whose centre lies inside the shape is steep near the centre,
and software keeps its cost low on the other spans as described in the Paint
Generator Integration Notes, section 6.

=================================
12 Reset of One Clock Domain
=================================

12.1 Paint Domain
=================

paint_rst_n is an asynchronous input. A two-flop synchronizer passes both its
assertion and its release, and scan_mode bypasses it. When the synchronized
request is asserted, it first holds every SRAM enable inactive for one cycle,
and then the synchronized reset clears the paint-domain control registers.
The registers that drive SRAM pins, hold crossing payload or hold read data
have no reset, so an SRAM access never starts or changes while the reset is
arriving, and the SRAM contents are kept. paint_rst_n must be held low for at
least 4 paint_clk cycles and 2 fabric_clk cycles, with both clocks running.
The paint side's reset indication then stays high for more than one
fabric_clk period, which the AHB-Lite slave's synchronizer needs to end a
crossing access that the reset cuts off.

While the paint domain is in reset, span_ready and color_valid are low, spans
and beats in flight are dropped, STATUS bit 1 reads 1, and AHB accesses that
need the paint domain receive an ERROR response. Low-half writes and register
reads are still served. After the release, span_ready can rise for an offered
span once the synchronized reset has ended and the top has cleared its state.

12.2 Fabric Domain
==================

fabric_rst_n is the AHB-Lite HRESETn, which the system releases synchronously
to fabric_clk. It resets the AHB-Lite slave directly and is timed as a
synchronous input with 50% of the fabric_clk period, so a transfer in the
first cycle after its release is taken. Only its copy into the paint domain
passes a synchronizer.

With fabric_rst_n asserted alone, spans continue. An AHB access whose command
has reached the paint-side synchronizer completes whole, and an earlier one is
dropped whole. The staging register is cleared.

12.3 Clock Crossing
===================

The crossing between fabric_clk and paint_clk is a request and acknowledge
handshake with two-flop synchronizers and a payload held stable while it
crosses. Each side holds its half of the handshake idle while the other
side's reset, synchronized, is asserted. The paths of the crossing are bounded
by set_max_delay of one paint_clk period (7.407 ns).

=========================
13 Idle Behaviour
=========================

The generator is idle when every accepted span has been delivered and nothing
is queued. STATUS bit 0 then reads 1, and a span offered and not yet accepted
does not clear it. In an idle slice both root clock gates
are off. The top's crossbar and output registers sit behind enabled clock
gates, except the pair channels' repeaters, which have no enable and hold
constant inputs while idle. Only the clock tree up to the gates, the control
registers and leakage remain.

Idle standard-cell power, with both clocks running and no spans, must stay at
or below 15% of the power at full load on the sustained workload. The estimate
is 3 to 5%. It is measured from the busy and idle windows of the workload run.

===========
14 Memories
===========

The memories are listed in the following table. Each is behind a wrapper
module that ties the BIST inputs inactive, A_DLY high and the bit mask to all
ones.

===========  ===============================  =====  =========================  =========================================
Memory       Macro                            Count  Wrapper                    Contents
===========  ===============================  =====  =========================  =========================================
Ramp bank    RM_IHPSG13_1P_64x64_c2_bm_bist   8      pg_ramp_bank_ram           2 ramps of 256 entries, by entry
Paint store  RM_IHPSG13_1P_256x64_c2_bm_bist  2      pg_paint_store_ram         64 records, words 0 to 3 and 4 to 7
===========  ===============================  =====  =========================  =========================================

Both macros read in one cycle, with 5.15 to 5.25 ns of clock-to-output at the
slow corner. Their inputs need 0.9 to 1.4 ns of hold at the slow corner and
0.4 to 0.6 ns at the fast corner, which the early SRAM clock (section 16.2)
mostly covers. Every write is a whole 64-bit word. The AHB slave stages the
low half of a word and writes the word with its high half, so no reader sees
a half-written word.

=============
15 Floorplan
=============

15.1 Regions
============

The floorplan follows the data flow. Spans, AHB-Lite, clocks, resets and scan
enter on the north edge, the colors leave on the south edge, and the ramp
banks sit in a central column between the west and east pairs of slices. The
flow derives the die from the macro sizes and the channel widths, and places
the slices and SRAMs by query. The regions of the floorplan that the top's
placement run at RAMP_BANKS = 8 uses, with the slice of section 15.2, are
given in the following table, in micrometres from the die's lower left
corner.

=====================  ===================  ===================  ========================================
Region                 x                    y                    Contents
=====================  ===================  ===================  ========================================
u_slice0               20.16 to 934.56      1321.54 to 2595.40   lane 0, R0
u_slice1               20.16 to 934.56      22.68 to 1296.54     lane 1, R0
u_slice2               2519.04 to 3433.44   1321.54 to 2595.40   lane 2, MY
u_slice3               2519.04 to 3433.44   22.68 to 1296.54     lane 3, MY
West channel           934.56 to 1334.56    22.68 to 2596.86     request queues, return select, port and
                                                                 boundary registers of lanes 0 and 1
SRAM column            1334.56 to 2119.04   721.98 to 1894.42    4 ramp bank pairs from the south, then
                                                                 the paint store pair
East channel           2119.04 to 2519.04   22.68 to 2596.86     the same for lanes 2 and 3
South band             934.56 to 2519.04    22.68 to 721.98      color collector and output FIFO
North band             934.56 to 2519.04    1894.42 to 2596.86   span intake, paint fetch, lane start,
                                                                 AHB-Lite slave, crossing, synchronizers
=====================  ===================  ===================  ========================================

The core is derived from two slices and a side channel on each side of the
column, and from two slices and the 25 um plain channel between them, each
rounded up to the site and row grid:

::

   core width    2 * 914.40 + 2 * 400 + 784.48  = 3413.28 um (7111 sites)
   core height   2 * 1273.86 + 25               = 2572.72 -> 2574.18 um (681 rows)
   die           3413.28 + 2 * 20.16            = 3453.60 um
                 2574.18 + 2 * 22.68            = 2619.54 um

The die is 3453.60 by 2619.54 um (9.0 mm2), with the core 20.16 um and
22.68 um inside its edges (a whole number of sites and rows). The slices set
the core height. The column needs only 1072.44 um and two bands of at least
150 um, so it leaves bands of about 750 um above and below it. The plain
channels between the slices of a pair are 25 um, the specification's maximum.
The plan's die of 2856.96 by 2211.30 um held slices of 756 by 1069.74 um and
16 ramp banks. The side channels were first 260 um (die 3173.76 um wide);
global route of the first top placements overflowed in them, and they were
widened to 400 um (section 15.4). The top's placement records give the runs
on both floorplans.

15.2 Slice Size
===============

The slice is sized from its revision 2 synthesis in the project flow (section
19), whose cells take 664,900 um2 once the flip-flops are replaced by scan
flip-flops and ties are added. At the starting utilization of 58% and an
aspect of 1:1.40 the size is derived as follows:

::

   core area   664,900 / 0.58                       = 1,146,300 um2
   core        904.80 x 1266.30 um                  (1885 sites of 0.48 um, 335 rows of 3.78 um)
   die         904.80 + 2 * 4.80, 1266.30 + 2 * 3.78 = 914.40 x 1273.86 um

One row and ten sites are kept clear at each edge, so the slice is 914.40 by
1273.86 um (1905 sites and 337 rows). The synthesis for the slice's first
placement gives 644,400 um2 of cells after scan replacement, 56% of that core.
Against the plan's 756 by 1069.74 um the slice is 21% wider and 19% taller.

All signal pins of the slice lie on its east edge on Metal3: setup and deal to
the north, the ramp groups in the middle, the pixel group to the south, the
clock pin at mid-edge and the test pins at the south end. The groups keep
fixed track offsets from the top, the middle and the bottom of the edge, which
has about 3,030 Metal3 tracks over its 1273.86 um. Placed four tracks
(1.68 um) apart, to leave room for each pin to turn toward its first
register, the pins take about 600 um of the edge.
Mirroring about the vertical axis keeps the north-to-south order, so one pin
plan serves the R0 copies on the west and the MY copies on the east.

15.3 SRAM Column
================

Each ramp bank pair faces an 80 um channel, with the upper macro at R0 and
the lower at MX, so that both data edges face the channel's bank logic. Pairs
stand back to back 5 um apart. The channels were first 60 um; global route of
the top then left 97 overflow in their mouths, where every wire of a channel
leaves it, and at 80 um it leaves none.
The column height follows from the macro sizes (784.48 by 64.36 um for a ramp
bank, 784.48 by 118.78 um for a paint store):

::

   bank pair     64.36 + 80 + 64.36              = 208.72 um
   4 bank pairs  4 * 208.72 + 3 * 5              = 849.88 um
   store pair    118.78 + 80 + 118.78            = 317.56 um
   column        849.88 + 5 + 317.56             = 1172.44 um

The column is centred in the core on the row grid, from y = 721.98 to 1894.42.
The macros block Metal1 to Metal4 and Metal5 runs horizontally, so every
vertical signal of the column runs in the side channels.

Each pair channel k (banks 2k and 2k + 1, counted from the south) is its own
instance within the crossbar, so that it can be fenced. Its cells and the
crossbar instances of the side channels are given in the following table, with
the instance names under u_ramp_xbar.

==========================  ===================================  ==========================================
Region                      Instances                            Contents
==========================  ===================================  ==========================================
Mouth of pair channel k,    g_pair[k].u_pair, cells outside      repeaters for the two banks' commands, the
beside the west side        g_bank                               AHB access and its write data (87
channel                                                          flip-flops, 64 of them write data), SRAM
                                                                 enable gates, address select
Pair channel k, at the      g_pair[k].u_pair/g_bank[j].u_bank    read_done and 64 bank data flip-flops per
SRAM data pins                                                   bank, the SRAM (u_ram)
West side channel           g_side[0].u_queue_ctrl,              queue control, request queues and return
                            g_lane[0] and g_lane[1]              selects of lanes 0 and 1
West side channel, near     u_arbiter, u_access, u_flow_ctrl     arbitration and command register, AHB
mid-height                                                       access, section enables
East side channel           g_side[1].u_queue_ctrl,              the same for lanes 2 and 3
                            g_lane[2] and g_lane[3]
==========================  ===================================  ==========================================

The arbiter's command register drives each pair's own bank commands, and the
AHB access, the command enable, the SRAM block and scan_en run down the west side
channel to the four mouths only. From each mouth the enables, address and
write data run horizontally to the two banks, and each bank's 64 data bits
run horizontally to the return selects in both side channels. No reset net
enters a pair channel, because read_done has no reset. The macro order by
name is kept, since g_pair[k].u_pair/g_bank[j] sorts as bank 2k + j.

About 680 SRAM pins and 280 horizontal wires meet in each pair channel. The
channel has 190 Metal3 tracks (80 um at 0.42 um), and about 497 Metal5 tracks
run over the pair (208.72 um at 0.42 um) less the supply straps. At the
channel's mouths the wires of the channel meet those of the channel buffers
that the flow adds for nets leaving it, and at 60 um these gcells were the
last to overflow. The planned channel cells (128 bank
data flip-flops, arbitration and hold buffers) were estimated to fill a 40 um
channel to 48 to 61% before clock tree and repair, and a 60 um channel
(47,070 um2) to 32 to 41%. The arbitration now stands in the west side
channel, and the repeaters take its place at the mouth.

15.4 Side Channels and Bands
============================

At mid-height the busier side channel carries about 600 vertical wires: 256
return bits, 44 request bits, about 150 setup and deal bits to the far slice,
64 pixel bits, the AHB ramp path, scan, enables and resets. With 8 banks the
return selects take all 512 bank data bits on each side, and the top's own
logic (33,000 cells against the 13,000 planned) fills the side channels with
cells as well. The side channels are 400 um. A 400 um channel has 833 tracks
on each of Metal2 and Metal4 (0.48 um pitch), 1666 in all. At 260 um (1082
tracks) global route of the placed top overflowed by 3,600 to 5,200 over the
column.

The bands were planned at about 150 um for their cell area at 58%, which the
top's floorplan check keeps as its minimum. With the taller slices they are
about five times that. The band sizes and the cell area that the floorplan
check finds in each band of the placed top (run G9 of the second top
placement record) are given in the following table.

=====  ==================  ==========  ===============  ===========
Band   Size (um)           Area (um2)  Cells (um2)      Utilization
=====  ==================  ==========  ===============  ===========
North  1584.48 x 702.44    1,113,000   293,700          26.4%
South  1584.48 x 699.30    1,108,000   131,500          11.9%
=====  ==================  ==========  ===============  ===========

The north band holds the lane start multipliers, the transform path, the
AHB-Lite slave and the crossing. The south band holds the color collector and
the output FIFO.

=================================
16 Clocking and Power
=================================

16.1 Clock Trees
================

paint_clk enters on the north edge above the column. The top's tree runs down
the column to the top's registers, the 10 SRAM clocks and the four slice
clock pins. Each slice clock pin is driven early by the slice's insertion
delay, so that the boundary registers on both sides see nearly equal arrival.
fabric_clk serves only the north band.

The early pins are driven by trunks of their own: a chain of buffers every
200 um from a net of the register tree ahead of every clock gate, through
the side channel to the pin. A stage takes about 0.17 ns at the slow corner,
so a southern slice's pin, 2.8 mm from the clock pin, cannot be reached
before about 2.4 ns. The slice target is the mean register arrival less the
slice's insertion delay (2.39 ns), so the register tree must have a mean
arrival of at least about 4.8 ns. A chain of buffers between the clock port
and the register tree's root adds what the tree lacks, and the trunks start
ahead of it. The flow reports every early pin's arrival against its target.

Every clock gate is sg13g2_slgcp_1 with its test enable (SCE) on scan_en. The
root gates of each slice are placed near its clock pin behind the wrapper
pg_clock_gate. The fine gates that synthesis infers for enabled registers are
also sg13g2_slgcp_1, and a query script connects each SCE to scan_en before
scan insertion, because synthesis ties it low. A gate with a tied SCE would
hold its registers during shift and corrupt every chain through them.

16.2 Early SRAM Clocks
======================

The SRAM clocks are placed about 0.7 ns early. The data-out path gains the
0.7 ns: with 5.25 ns of clock-to-output and 0.223 ns of uncertainty in the
7.407 ns period, its slack at the slow corner with OCV rises from about 1.2 ns
to about 1.9 ns. The address, data-in and enable paths lose 0.7 ns, which they
can afford because the SRAM's setup times are negative and their source
registers stand in the pair channel. The hold requirement of 0.9 to 1.4 ns on
the SRAM inputs falls to 0.2 to 0.7 ns of padding at the slow corner, which
removes most hold buffers from the pair channels.

16.3 Power Grid and IR Drop
===========================

The top routes signals on Metal1 to Metal5 and its grid on TopMetal1
(vertical) and TopMetal2 (horizontal), whose straps are its supply pins.
Metal5 straps cross each SRAM's Metal4 supply pins (VDD!, VDDARRAY! and VSS!)
and join TopMetal1. The slice routes signals on Metal1 to Metal4, and its grid
uses the Metal1 rails with Metal4 and Metal5 straps. Its supply pins are on
Metal5, where the top's TopMetal1 straps join them.

The drops of the two levels add, so the specification's 3% of static drop per
rail is shared out: 1.5% (18 mV at 1.20 V) in the top from its TopMetal2 pins,
and 1.5% in the slice, fed at the points where the top's straps cross its
pins. Each level's limits hold its 1.5%.

=======
17 Scan
=======

Scan is full, with the kit's scan flip-flops, and shifts at 25 MHz. The slice
has four chains. The top has four paint_clk chains and one fabric_clk chain of
its own, and passes the slice chains to its ports. The chains map onto the top
ports as in the following table.

==============  ==========================================
scan_in/out     Chain
==============  ==========================================
4s + c          chain c (0 to 3) of u_slice\ *s* (s = 0 to 3)
16 to 19        the top's paint_clk chains
20              the top's fabric_clk chain
==============  ==========================================

No chain crosses a clock domain or ends on a synchronizer's first stage. In
scan_mode the reset synchronizers are bypassed, and both resets are held
inactive in shift. The RTL declares scan_en, scan_mode, scan_in and scan_out,
with the top's own scan_out bits tied to 0. The flow replaces the flip-flops
and stitches the chains.

Each slice chain passes a plain flip-flop of the top at each end
(gen_scan_stage, placed between the slice and the north pins), so a slice
chain is two bits longer at the top's ports than in the slice. In functional
mode the scan ports keep half the period outside the die, and a slice pin
lies up to 2.7 mm from the north edge, which left too little for the wire and
the slice's own path without the stage. The stages belong to no chain of the
top.

================================
18 Sign-Off and Verification
================================

18.1 Verification
=================

The specification and a bit-exact reference model in Python (model/) come
first. A generator writes test inputs and expected color streams into
tests/cases/. The self-checking top-level testbench (tb/paint_gen_tb.sv) is
written from the specification by a different engineer than the RTL. It
compares every color bit for bit with the model, checks both handshakes and
the AHB-Lite responses, and tests the slice where it stands, through the top.
It has at most 12 runs, which take at most 40 s together on the RTL. The runs
cover the following:

- the sustained workload, followed by an idle window with clocks running, which
  prints FIGURE pixels_per_cycle and gives the activity for power, and which
  fails below the specification's throughput for its bank count or when
  color_ready is not held high;
- latency, with back-to-back projective radial spans with paint changes and a
  gradient that conflicts in every beat, which prints FIGURE
  span_latency_cycles, the largest over its spans;
- bank conflicts, AHB loads, readback and error responses, and ramp writes that
  stall their bank;
- each reset alone in mid-traffic, and an access in the first cycle after each
  reset ends;
- random color_ready;
- each finding of the design review, as named in the Paint Generator Design
  Review.

18.2 Sign-Off
=============

Sign-off is the installed command ``signoff``, configured in signoff/ for each
level. The slice is run first, then the top:

::

   signoff run signoff/paint_slice.toml
   signoff run signoff/paint_gen.toml

It checks the testbench on the RTL and the netlists, coverage and mutants,
equivalence, clock-domain crossings, setup and hold in func and shift at the
slow and fast corners with extracted parasitics and 5% OCV, port budgets and
clock arrival at the port registers, slew, capacitance and fanout, placement,
routing, antennas, the power grid, static IR drop, DRC and LVS. The goals
bench_pixels_per_cycle (at least 3.2) and bench_max_span_latency_cycles (at
most 56) come from the testbench's FIGURE lines. CI runs
``signoff run --only lock,design,bench`` and ``signoff run --early`` at both
levels on every landing.

The project's own short scripts cover what the command does not measure:

- a scan shift simulation through every chain;
- a four-state simulation in Icarus in which no control output is unknown
  after reset;
- flat timing of the assembled generator in OpenSTA, with each slice copy's
  parasitics, at both corners in both modes, giving the worst slack per
  instance;
- the ramp read latency, at most 7 cycles and equal for all four slices;
- the idle power ratio, from the busy and idle windows of the workload run;
- the floorplan and scan targets in CI: utilization, keep-outs, pin sides,
  macro orientation, chains, routing layers and no clock gate with a tied SCE.

Each of these scripts must be shown to fail on a bad input.

18.3 Slice Constraint Set
=========================

One slice constraint set holds the clock, the port budgets and the clock
latency at the ports, and must meet in all four placed contexts. The budgets
start at an even split of each boundary path. After the first flat timing run
they are revised once. The budgets before and after are recorded with the worst
slack of each instance, and the set stays unchanged from then on.

The rebudget was made from the flat timing run on the repaired routed top
(flow runs, "Routed Top, Its Repair and the First Flat Timing", section 8).
Each budget moved by half the difference between the slice's worst share of the flat slack (the slack of
the slice alone against its budget) and the top's (the rest), over the four
copies at slow_1p08V_125C and fast_1p32V_m40C, so that both shares are equal.
The clock offset between the top's and each copy's flip-flops (0.29 ns later
to 0.23 ns earlier than the top's mean at slow_1p08V_125C) lies inside the
top's share, so the set keeps counting from the mean arrival at the slice
registers and adds no separate latency term.

============================  ===============  ===============
Budget (func), max / min, ns  Before           After
============================  ===============  ===============
setup and deal inputs         3.704 / 0.000    4.171 / -0.020
front and back enables        3.704 / 0.000    3.286 / -0.069
ramp request outputs          3.704 / 0.000    5.936 / -0.097
ramp response inputs          3.704 / 0.000    4.044 / -0.068
pixel outputs                 3.704 / 0.000    5.226 / -0.188
paint_rst_n                   3.704 / 0.000    4.289 / 0.273
scan chain inputs             3.704 / 0.000    3.699 / -0.022
scan chain outputs            3.704 / 0.000    4.444 / -0.250
============================  ===============  ===============

Worst slack of each instance in that flat run, functional mode, in ns:

==========  ============  ===========  ============  ===========
Instance    Setup, slow   Hold, slow   Setup, fast   Hold, fast
==========  ============  ===========  ============  ===========
u_slice0    +0.301        +0.291       +4.575        +0.023
u_slice1    +0.301        +0.291       +4.575        +0.023
u_slice2    +0.301        +0.291       +4.575        +0.023
u_slice3    +0.301        +0.291       +4.575        +0.023
top         -0.879        +0.048       +1.545        -0.014
==========  ============  ===========  ============  ===========

Under the revised set the slice closes only with its repair on sign-off
parasitics, with 9 ps of setup margin on the ramp request outputs, whose
budget grew most. The final flat run, in the clean make signoff at 0957107
on its repaired top (flow runs, "Delay-Cell Trim, Repair on Extracted
Wires, Clean Make Signoff", section 5), gives, in ns:

==========  ============  ===========  ============  ===========
Instance    Setup, slow   Hold, slow   Setup, fast   Hold, fast
==========  ============  ===========  ============  ===========
u_slice0    +0.009        +0.222       +4.514        +0.056
u_slice1    +0.009        +0.222       +4.514        +0.056
u_slice2    +0.009        +0.222       +4.514        +0.056
u_slice3    +0.009        +0.222       +4.514        +0.056
top         -0.0001       +0.061       +1.688        +0.009
==========  ============  ===========  ============  ===========

The latest flat run, on the last repair with its antenna passes built by
hand on the top of the clean make signoff at 5885729 (flow runs, "Antenna
Faults of the Last Repair's New Routes", section 5), is the first in which
every instance and boundary path passes; no make signoff has repeated it
yet. In ns:

==========  ============  ===========  ============  ===========
Instance    Setup, slow   Hold, slow   Setup, fast   Hold, fast
==========  ============  ===========  ============  ===========
u_slice0    +0.0091       +0.2215      +4.5141       +0.0557
u_slice1    +0.0091       +0.2215      +4.5141       +0.0557
u_slice2    +0.0091       +0.2215      +4.5141       +0.0557
u_slice3    +0.0091       +0.2215      +4.5141       +0.0557
top         +0.0065       +0.1248      +1.6869       +0.0572
==========  ============  ===========  ============  ===========

The top's port budgets count from the mean arrival at its own registers in
this run, as at sign-off. The earlier run took that mean over the slices'
registers too, and read the top's input hold 0.1 ns worse than sign-off.
The record "Slice Budget Record" in runs/ holds the set before and after the
rebudget with every flat run's figures.

=========================
19 Implementation Figures
=========================

This section holds the first synthesis cell counts and the decisions taken
on them. Logic cells are counted apart from the buffers and ties that
synthesis inserts. The project flow is the flow's synthesis with the
project's script (Booth multipliers, area mapping at the slow corner,
inferred clock gates), and a quick run is plain yosys with the slices and
SRAMs as black boxes. The sign-off size check allows 1.5 times the cells of
the limits files, 51,000 logic cells for the slice and 39,000 for the top's
own logic. The syntheses and their outcomes are given in the following table.

==========================================  ===========  ======  ==========================================
Synthesis                                   Logic cells  Flops   Decision
==========================================  ===========  ======  ==========================================
Slice, first RTL (definition revision 1),   90,375       5,583   over the bar of 51,000, so the arithmetic
project flow (97,564 without Booth                               is narrowed to revision 2 (section 7.10)
mapping)
Slice, revision 2, project flow             42,622       4,263   under the bar, planned size 43,000
Top's own logic, 16 banks, project flow     about        6,467   over the bar of 39,000
                                            42,000
Crossbar, quick run, 16 banks               10,700               RAMP_BANKS = 8
Crossbar, quick run, 8 banks                6,650
Top's own logic, 8 banks, project flow      31,132       5,359   under the bar, planned size 31,000
==========================================  ===========  ======  ==========================================

The revision 2 slice is divided among its units as given below.

=======================================  ===========  ======
Unit                                     Logic cells  Flops
=======================================  ===========  ======
Sweep, own logic                         13,862       767
Sweep, square root (slice_isqrt)         5,061        1,000
Sweep, reciprocal and seed table         2,068        80
Sweep, conical angle and table           1,352        102
Sweep, total                             22,343       1,949
Perspective, own logic                   6,479        516
Perspective, reciprocal and seed table   2,230        80
Perspective, total                       8,709        596
Whole slice                              42,622       4,263
=======================================  ===========  ======

RAMP_BANKS was planned at 16 and is set to 8, since that count brings the top
nearer its planned 13,000 cells. Two ramps are then resident, and the
throughput requirement is 3.2 pixels per cycle. The design gives 3.495
(section 11).

The planned sizes are corrected to about 43,000 cells for the slice and about
31,000 for the top's own logic. The plan's 17,000 and 13,000 could not hold
the function in this kit. A multiplier costs about 7 to 10 cells per
partial-product bit because the kit has no adder cell, and the slice alone
holds 4,952 partial-product bits. The synthesis bars of 51,000 and 39,000
still hold, and both levels are under them.

The planned pipeline figures and those of the RTL (section 8.4) are given
below.

==============================================  ========  ========
Figure                                          Planned   RTL
==============================================  ========  ========
Deal register to request register               29        24
Back section, response to pixel register        3         2
Ramp read, request to response register         5         6
T, deal register to color transfer              40        34
ADMIT_BUDGET (56 - T)                           16        22
Latency without wait, record read               48        41
==============================================  ========  ========

The RTL's 24 cycles from the deal register to the request register are the
slice capture and SLICE_FRONT_DEPTH = 23. The ramp read is one cycle longer
than planned because of the repeater stage at each pair channel's mouth
(section 8.3).

19.1 RTL Freeze
===============

The RTL is frozen at commit f846b24. The changes that the placement and clock
tree runs of the top called for came before it: the lane start's one-hot
select copies, the span control's admission counts on prefix adders, the
registered room flag of the color output and the slice chain stages at the
top. From the freeze on, an RTL change needs a reason from a report, a review
finding or a failing test, and coverage of both levels runs in CI.

One change followed the freeze. The sign-off run of the repaired top
(5b4c55c) missed setup by 1.034 ns on 56 endpoints from span_valid through the
span control's admission logic to its context register. The span port then
took a span on an open span_ready straight from the pins, so span_valid and
span_data passed the admission and commit logic in the cycle of their arrival
with 3.0 ns of the period spent outside. At commit d32541c every span input
lands in a register before any logic and span_ready rises only for a span held
in that register (section 10.1). The open span_ready is gone. A two-entry skid
buffer was considered and not built, because span_ready is raised only for a
span that is already held, so no span arrives that has no place, and a buffer
inside the port would accept spans that the admission rule has not allowed.
The rate of spans is unchanged, one every 4 cycles with a cached paint, which
is the intake engine's own rate. The transfer-to-deal depths of section 8.4
and ADMIT_BUDGET are unchanged, and the latency of a span taken into an idle
generator falls by one cycle.

Code
====

Each 2 KiB codeword is encoded as a generalized concatenated code. Its 256 data words are
cut into 18 rows, and every row is a shortened binary BCH codeword of its own strength
*t_r* (1 to 8). The rows are tied together by seven outer Reed-Solomon codes, one per
stage, over the row syndromes. A weak row can then be decoded again at a higher strength
once the outer codes have supplied the syndromes it lacks. The reference model
(``model/pronghorn``) implements everything in this chapter, and its test suite checks it.

Field and generators
--------------------

All arithmetic is in GF(2^10) with the field polynomial p(x) = x^10 + x^3 + 1, and alpha
is a root of p(x), which is primitive. The row generators are

    g_t(x) = m_1(x) m_3(x) ... m_(2t-1)(x),

where m_j is the minimal polynomial of alpha^j over GF(2). Every m_j for odd j up to 15
has degree 10, so g_1 | g_2 | ... | g_8 and the degrees are:

==========  ==  ==  ==  ==  ==  ==  ==  ==
t           1   2   3   4   5   6   7   8
deg g_t     10  20  30  40  50  60  70  80
==========  ==  ==  ==  ==  ==  ==  ==  ==

The outer generator is G(x) = (x - alpha)(x - alpha^2) ... (x - alpha^17), of degree 17.

Rows
----

Row *r* holds *n_r* consecutive words of the codeword, starting at word *W_r*:

==========  ===========  =================  ============  ====================
Rows        Words *n_r*  First word *W_r*   Strength      Length in bits
==========  ===========  =================  ============  ====================
0 to 3      15           15 *r*             1 to 6        960 + 10 *t_r* <= 1020
4 to 17     14           60 + 14 (*r* - 4)  1 to 8        896 + 10 *t_r* <= 976
==========  ===========  =================  ============  ====================

Every row fits in the natural length of 1,023 bits. The row's first word holds the highest
degrees:

    d_r(x) = sum over m = 0..n_r-1 and b = 0..63 of word_(W_r+m)[b] x^(64(n_r-1-m) + b)

The row codeword is c_r(x) = d_r(x) x^(10 t_r) + p_r(x), with deg p_r < 10 *t_r*, and its
syndromes are S_j(c_r) = c_r(alpha^j). The parity p_r is stored with bit *i* holding the
coefficient of x^i.

Outer codes
-----------

Every row has S_1 = 0. Stage *s* (1 to 7) is the symbol S_(2s+1) of each row. Let *k_s* be
the number of rows with *t_r* <= *s*. Because strengths never decrease along the rows,
these are rows 0 to *k_s* - 1, and they are the information positions of stage *s*. Their
S_(2s+1) is whatever their final content gives. Rows *k_s* to 17 are redundancy
positions, and their S_(2s+1) is forced.

With information symbols u_i = S_(2s+1)(c_i) for i < *k_s*, I(x) = sum u_i x^(k_s-1-i)
and R(x) = I(x) x^17 mod G(x). The forced S_(2s+1) of row *r* >= *k_s* is the coefficient
of x^(16-(r-k_s)) of R(x). These are the parity symbols of a systematic LFSR, highest
degree first. The last *k_s* - 1 parity symbols are punctured. So stage *s* is an
[18, *k_s*, 19 - *k_s*] code, which is still MDS after puncturing, and one fixed
encoder serves every profile. A stage with *k_s* = 0 forces zeros, and a stage with
*k_s* = 18 forces nothing.

A row of strength *t* therefore has S_1 = 0 and S_3 to S_(2t-1) forced by stages 1 to
*t* - 1. Its S_(2t+1) to S_15 are information symbols of stages *t* to 7.

Row parity
----------

The parity is the unique p of degree below 10 *t* that meets the *t* constraints on
S_1, S_3, ..., S_(2t-1). We build it incrementally (Garner's form), one constraint at a
time, so that a forced syndrome arriving late costs one step. With T_0 = 0 and T_s the
forced S_(2s+1):

1. Start with p = 0.
2. For s = 0 to *t* - 1, form e_s = T_s + S_(2s+1)(d x^(10t)) + S_(2s+1)(p).
3. Find h_s, the binary polynomial of degree below 10 with
   h_s(alpha^(2s+1)) = e_s / g_s(alpha^(2s+1)), where g_0 = 1.
4. Add g_s(x) h_s(x) to p.

Step 4 leaves the earlier syndromes unchanged because g_s vanishes at alpha,
alpha^3, ..., alpha^(2s-1), and g_s(alpha^(2s+1)) is never zero. Because the minimal
polynomial of alpha^(2s+1) has degree 10, the binary polynomials of degree below 10 map
one to one onto the field, so h_s exists and is unique. The degree of p stays below 10 *t*.
With every forced syndrome zero, p equals rem(d x^(10t), g_t).

Only the step of the newest forced syndrome lies on the stage chain. The data
syndromes S_j(d x^(10t)) and the earlier steps are ready by the time it arrives. The model
checks this form against a direct solution of the 10 *t* syndrome equations over GF(2).

Redundancy
----------

The row parities are concatenated into one bit vector P, row 0 at the least significant
end, each p_r taking 10 *t_r* bits. Redundancy word *j* is P[64 *j* + 63 : 64 *j*], and the
last word is filled with zeros. The number of redundancy words is
R = ceil(10 sum(*t_r*) / 64). It is 5, 6, 7 and 19 words for profiles 0 to 3 (see below).
The heaviest legal profile needs 22 words, so a codeword slot of 23 words in the
redundancy SRAM holds every profile.

Profiles
--------

A profile gives every row its strength. A legal profile must meet these rules:

- Strengths never decrease along the rows.
- Rows 0 to 3 are at most 6 and rows 4 to 17 at most 8, to stay within 1,023 bits.
- The strengths used form one contiguous range, so no two stages complete in the same
  cycle.
- R is at most 23 words.

The four built-in profiles are:

=======  =========================================  ============  ==========  ==========
Profile  Strengths, row 0 first                     Parity bits   R (words)   Design RBER
=======  =========================================  ============  ==========  ==========
0        1 (x12), 2, 2, 3, 3, 4, 4                  300           5           4.0e-6
1        1 (x10), 2, 2, 2, 2, 3, 4, 5, 5            350           6           2.0e-5
2        1 (x8), 2, 2, 2, 2, 3, 3, 4, 5, 6, 6       430           7           5.26e-5
3        1, 2, 3, 4, 5, 6, 7, 8 (x11)               1160          19          1.95e-4
=======  =========================================  ============  ==========  ==========

PROFILE_3 is fixed. It has one row of each strength from 1 to 7 ahead of the strength-8
rows, so it takes every stage turnaround in turn, and it is the strongest profile.

Derivation
~~~~~~~~~~

The error rates come from two references:

- *Improving the Reliability of MLC NAND Flash Memories Through Adaptive Data Refresh and
  Error Control Coding*, Section 3.2 and Table 3. At the end of life (5e4 P/E cycles)
  program interference gives a raw bit error rate of 2e-6, and retention adds 2e-6 after
  one day, 1.8e-5 after three days, 5.06e-5 after one week and 2e-4 after three weeks.
  Section 3.3 sets the target UBER at 1e-15.
- *An Elastic Error Correction Code Technique for NAND Flash-based Consumer Electronic
  Devices*, Section I. It gives a raw bit error rate of about 1e-6 for MLC NAND and notes
  that it grows exponentially with P/E cycles, so the controller needs stronger profiles
  as the drive ages.

We design each profile for one refresh interval. Its rate is the retention rate at that
interval plus program interference (1 day, 3 days and 1 week for profiles 0 to 2). These
are the raw rates of the first reference, the sum over the four subpages, and they lie
above the rate of any single subpage, so the figures are conservative. The Elastic ECC
rate of 1e-6 lies below every design rate.

Decoding runs in levels, from the lowest strength in the profile upwards. At level *s*,
S_1 to S_(2s-1) of every row are known (zero or from earlier levels), so every row can be
decoded with strength *s*. A row decodes correctly if it holds at most *s* errors, and
then its S_(2s+1) is right. The stage *s* outer code then corrects up to
floor((18 - *k_s*) / 2) rows whose S_(2s+1) came out wrong, and the corrected values serve
the next level. So a row of strength *t* that holds more than *t* errors is not lost. It
is decoded again at each later level with two more syndromes, as long as few rows fail at
the same level. At the highest strength of the profile there is no outer redundancy left
(*k_s* = 18), and every row must then be within that strength.

For the failure figures we assume independent bit errors (binomial counts per row) and
count every wrong row as an error, never as an erasure. Level *s* fails when more than
floor((18 - *k_s*) / 2) rows hold more than *s* errors. The codeword failure probability is
the sum over the levels, and we take UBER as that probability over the 16,384 data bits.
So the target is a codeword failure probability of 1.6e-11 at most.

=======  ===========  ==================  ===========
Profile  RBER         Codeword failure    UBER
=======  ===========  ==================  ===========
0        4.0e-6       1.0e-13             6.4e-18
1        2.0e-5       1.0e-12             6.2e-17
2        5.26e-5      2.4e-12             1.5e-16
3        2.02e-4      2.3e-11             1.4e-15
=======  ===========  ==================  ===========

Failure probability of each level at the design rate, with *k_s* and the number of
wrong rows that stage can correct:

=======  =====  ======  ===========  ===========
Profile  Level  *k_s*   Correctable  Failure
=======  =====  ======  ===========  ===========
0        1      12      3            6.7e-18
0        2      14      2            4.9e-22
0        3      16      1            9.4e-21
0        4      18      0            1.0e-13
1        1      10      4            1.2e-15
1        2      14      2            9.6e-16
1        3      15      1            3.7e-15
1        4      16      1            5.0e-20
1        5      18      0            1.0e-12
2        1      8       5            4.6e-14
2        2      12      3            4.0e-16
2        3      14      2            1.0e-17
2        4      15      1            8.0e-16
2        5      16      1            5.3e-20
2        6      18      0            2.3e-12
3        1      1       8            5.0e-12
3        2      2       8            1.1e-22
3        3      3       7            2.8e-30
3        4      4       7            1.5e-41
3        5      5       6            2.0e-46
3        6      6       6            2.6e-57
3        7      7       5            1.7e-58
3        8      18      0            1.8e-11
=======  =====  ======  ===========  ===========

Row failure probability, P(more than *t* errors) in a 14-word row at the design rate:

=======  ========  ========  ========  ========  ========  ========  ========  ========
Profile  t = 1     t = 2     t = 3     t = 4     t = 5     t = 6     t = 7     t = 8
=======  ========  ========  ========  ========  ========  ========  ========  ========
0        6.5e-6    8.1e-9    7.8e-12   6.0e-15
1        1.6e-4    1.0e-6    4.8e-9    1.9e-11   6.2e-14
2        1.1e-3    1.8e-5    2.2e-7    2.3e-9    2.0e-11   1.5e-13
3        1.5e-2    9.2e-4    4.4e-5    1.7e-6    5.7e-8    1.6e-9    4.3e-11   1.0e-12
=======  ========  ========  ========  ========  ========  ========  ========  ========

In every profile the highest level dominates, where a single row beyond the top strength
fails the codeword. For each design rate we took the legal profile with the fewest
redundancy words that meets the target, and among those the one with the lowest codeword
failure. The test suite enumerates every legal profile and confirms that none with fewer
words meets the target at the same rate.

PROFILE_3 reaches the target up to an RBER of 1.95e-4. At the three-week rate (2.02e-4)
its UBER is 1.4e-15, so a drive using it must refresh more often than every three weeks.

Schedule
--------

The model's schedule runs codewords back to back through ``ROW_LANES`` lanes with these
rules:

- A lane that starts row *r* in cycle *T* reads bank (W_r + n - T) mod 8 in cycle *n*. A
  row starts only when its bank phase (W_r - T) mod 8 differs from that of every streaming
  lane.
- Rows are started in order, at most one a cycle, on the lowest-numbered ready lane. A
  lane is ready when it is not streaming, none of its rows lacks a forced syndrome, and
  its finishing row will be done by the new row's 14th word.
- A stage completes when its last information row is released. Its forced syndrome
  reaches the waiting lane 2 cycles later (RS step, select register). Each stage sends
  one forced syndrome a cycle, in row order.
- A row is done 8 + 2 *t* cycles after its last word, or 4 cycles after its last forced
  syndrome, whichever is later, and only after its lane's earlier rows have been released.
- Finished rows are released one a cycle in row order.

Results with eight codewords. The turnaround runs from the release of a stage's last
information row to done of its first redundancy row. "Chain" counts only the stages
where the forced syndrome set the time of done.

=========  =======  ==================  ======  ===================  =========  ==============
Lanes      Profile  Cycles a codeword   Budget  First codeword done  Chain      Release to done
=========  =======  ==================  ======  ===================  =========  ==============
3          0        103                 256     120                  6          13
3          1        107                 256     134                  6          8
3          2        119                 256     131                  6          16
3          3        150                 256     175                  6          13
4          0        75                  192     94                   6          14
4          1        87                  192     103                  6          14
4          2        91                  192     100                  6          14
4          3        118                 192     143                  6          8
5          0        66                  154     88                   6          6
5          1        69                  154     85                   6          13
5          2        78                  154     95                   6          6
5          3        110                 154     135                  6          6
6          0        60                  128     74                   6          9
6          1        60                  128     80                   6          8
6          2        68                  128     89                   6          13
6          3        94                  128     119                  6          6
=========  =======  ==================  ======  ===================  =========  ==============

Throughput holds with margin at every lane count. No two lanes read one bank in a cycle
(R1), rows leave one a cycle in row order (R6), and the stage chain takes 6 cycles (R10).

The model is a bound on the design for PROFILE_3 only. Its lanes take a new row in the
cycle after the last read of the previous one, while the row lane's ``lane_ready`` returns
two cycles after its last word. Where the lanes set the pace (profiles 0 to 2) the design
is up to 26% slower than the model, and still inside the budget (the bench's schedule
bound in the verification chapter).

Note that the release-to-done figure exceeds 7 cycles in many cases. There the first
redundancy row was started late, because every lane held a row waiting for a forced
syndrome, and its own data finish ended after the forced syndrome arrived. On PROFILE_3 at
four lanes this gives 8 cycles on stages 5 to 7, and at five and six lanes it stays at 6.
An assertion of the turnaround must therefore count only rows whose data finish is
complete when the forced syndrome arrives.

A lane's finishing set must be free when the next row's last word is in, and release can
lag done by several cycles, because rows leave in row order across codewords. The lane
therefore moves a finished row into its done register when done_valid rises, and
``lane_ready`` is judged on done, not on release. A lane that holds a row in its done
register and another in its finishing set is not ready.

// Sizes and product-tree arithmetic shared by the units of Chiavari-MRC.
package mrc_pkg;

  // Correlator timing hypotheses, one value for both products
  localparam int N_HYP = 4;

  // PRODUCT ROWS
  // Every tree is built on 32-bit rows, and a narrower unit keeps the low bits
  // of the rows that it registers. Rows only add, invert and shift left, so no
  // bit depends on a bit above it and the cut changes no result.
  localparam int ROW_BITS = 32;
  localparam int ROW_COUNT = 40;

  typedef logic [ROW_COUNT-1:0][ROW_BITS-1:0] rows_t;

  // BOOTH ROWS
  // Writes b_bits / 2 radix-4 rows of a times b from row first on, and after
  // them one row with the sign correction, the last negation carry and extra.
  function automatic rows_t add_product(
    input rows_t               rows,
    input int                  first,
    input logic [ROW_BITS-1:0] a,            // multiplicand, sign-extended
    input int                  a_bits,
    input logic [ROW_BITS-1:0] b,            // multiplier, sign-extended
    input int                  b_bits,       // even
    input logic                negate,
    input logic [ROW_BITS-1:0] extra         // constant added to the sum
  );
    logic [ROW_BITS-1:0] mag;
    logic [ROW_BITS-1:0] r;
    logic [ROW_BITS-1:0] correction;
    logic                one;
    logic                two;
    logic                neg;
    logic                neg_prev;
    logic                low;
    correction = extra;
    neg_prev = 1'b0;
    for (int k = 0; k < b_bits / 2; k++) begin
      low = (k == 0) ? 1'b0 : b[2*k-1];
      one = b[2*k] ^ low;
      two = (b[2*k+1] & ~b[2*k] & ~low) | (~b[2*k+1] & b[2*k] & low);
      neg = b[2*k+1] ^ negate;
      mag = one ? a : (two ? (a << 1) : '0);
      r = mag ^ {ROW_BITS{neg}};

      // Flip the row sign bit and move its weight into the correction row
      rows[first+k] = ((r & ((ROW_BITS'(1) << (a_bits + 2)) - 1)) ^ (ROW_BITS'(1) << (a_bits + 1))) << (2 * k);
      if (k > 0)
        rows[first+k] = rows[first+k] | (ROW_BITS'(neg_prev) << (2 * k - 2));
      correction = correction - (ROW_BITS'(1) << (a_bits + 1 + 2 * k));
      neg_prev = neg;
    end
    rows[first+b_bits/2] = correction | (ROW_BITS'(neg_prev) << (b_bits - 2));
    return rows;
  endfunction

  // CARRY-SAVE REDUCTION
  function automatic rows_t reduce(
    input rows_t rows,
    input int    count,
    input int    levels
  );
    rows_t work;
    rows_t next;
    int    n;
    int    groups;
    int    rest;
    work = rows;
    n = count;
    for (int level = 0; level < levels; level++) begin
      groups = n / 3;
      rest = n % 3;
      next = '0;
      for (int i = 0; i < ROW_COUNT / 3; i++) begin
        if (i < groups) begin
          next[2*i] = work[3*i] ^ work[3*i+1] ^ work[3*i+2];
          next[2*i+1] = ((work[3*i] & work[3*i+1]) | (work[3*i] & work[3*i+2]) | (work[3*i+1] & work[3*i+2])) << 1;
        end
      end
      for (int i = 0; i < 2; i++)
        if (i < rest)
          next[2*groups+i] = work[3*groups+i];
      work = next;
      n = 2 * groups + rest;
    end
    return work;
  endfunction

endpackage

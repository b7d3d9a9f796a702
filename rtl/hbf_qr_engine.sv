// Zero-forcing precoder of one channel record by Gram-Schmidt QR and back-substitution.
module hbf_qr_engine (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        exchange,                // taken while ready
  input  logic        convert,                 // with exchange: write out the finished precoder
  input  logic        load,                    // with exchange: load the record and start a job
  output logic        ready,
  output logic        finished,                // a job waits for its exchange
  output logic [4:0]  record_element,          // element 4i + k loaded in this cycle
  input  logic [23:0] record_data,             // h[i][k], Q in [23:12]
  output logic        result_valid,
  output logic [4:0]  result_element,
  output logic [23:0] result_data,             // c[i][k], Q in [23:12]
  output logic        exchange_done
);

  import hbf_pkg::*;

  // Start cycles of the streams of a column, counted from the cycle after the reciprocal square
  // root of the column is done. Each stream takes one chain a cycle for 8 cycles. They follow
  // the latencies of the product unit (6 cycles from issue to a sum, 5 to a written element) and
  // keep a single write into the elements in every cycle.
  localparam logic [6:0] QGEN_AT = 7'd0;           // q[.][k]
  localparam logic [6:0] DOT_NEXT_AT = 7'd8;       // R[k][k+1]
  localparam logic [6:0] UPDATE_NEXT_AT = 7'd22;   // v[.][k+1]
  localparam logic [6:0] NORM_AT = 7'd30;          // n of column k+1
  localparam logic [6:0] DOT_SECOND_AT = 7'd38;    // R[k][k+2]
  localparam logic [6:0] DOT_THIRD_AT = 7'd46;     // R[k][k+3]
  localparam logic [6:0] UPDATE_SECOND_AT = 7'd54; // v[.][k+2]
  localparam logic [6:0] UPDATE_THIRD_AT = 7'd62;  // v[.][k+3]
  localparam logic [6:0] FIRST_COLUMN_END = 7'd69; // after the last write of v[.][3]
  localparam logic [6:0] NORM_FIRST_AT = 7'd1;     // n of column 0, behind the record load
  localparam logic [5:0] EXCHANGE_END = 6'd34;     // last converted element leaves

  localparam logic [1:0] DOT = 2'd0;
  localparam logic [1:0] UPDATE = 2'd1;
  localparam logic [1:0] BACK = 2'd2;
  localparam logic [1:0] SCALE = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    NORM,
    COLUMN,
    SUBSTITUTE,
    OUTPUT
  } phase_t;

  phase_t             phase;
  logic [6:0]         count;
  logic [1:0]         column;
  logic               output_settled;

  logic signed [23:0] element_re [32];
  logic signed [23:0] element_im [32];
  // R[k][j] stays within 2^13 + 16 because q[.][k] has norm 2^14 and no column of v grows past
  // the norm of its record, 2^13, by more than a few units of rounding. 16 bits hold it.
  logic signed [15:0] coefficient_re [6];
  logic signed [15:0] coefficient_im [6];
  logic [21:0]        root_store [4];          // r[k]
  logic [3:0]         shift_store [4];         // e[k]
  logic [3:0]         shift_max;               // zmax
  logic               deficient;
  logic [1:0]         rsqrt_column;

  logic [31:0]        written;                 // w[i][k] written in back-substitution
  logic [5:0]         written_count;
  logic               term_active;
  logic [1:0]         term_layer;              // k
  logic [2:0]         term_chain;              // i
  logic [1:0]         term_source;             // l
  logic               magnitude_valid;
  logic signed [23:0] magnitude_re;
  logic signed [23:0] magnitude_im;
  logic [23:0]        magnitude_or;
  logic [3:0]         output_shift;            // s

  logic               exchange_active;
  logic               exchange_convert;
  logic               exchange_load;
  logic               exchange_deficient;
  logic [5:0]         exchange_count;
  logic [4:0]         exchange_element;
  logic               convert_valid;
  logic [4:0]         convert_element;
  logic signed [23:0] convert_re;
  logic signed [23:0] convert_im;
  logic               rounded_valid;
  logic [4:0]         rounded_element;
  logic signed [25:0] rounded_re;
  logic signed [25:0] rounded_im;

  // Element ports and the write
  logic [4:0]         a_index;
  logic [4:0]         v_index;
  logic signed [23:0] a_re;
  logic signed [23:0] a_im;
  logic signed [23:0] v_re;
  logic signed [23:0] v_im;
  logic               write_enable;
  logic [4:0]         write_index;
  logic signed [23:0] write_re;
  logic signed [23:0] write_im;

  // Product unit
  logic               product_issue;
  logic [1:0]         product_mode;
  logic               product_first;
  logic               product_last;
  logic               product_round;
  logic               product_wide;
  logic [4:0]         product_shift;
  logic [4:0]         product_tag;
  logic signed [23:0] product_a_re;
  logic signed [23:0] product_a_im;
  logic signed [15:0] product_b_re;
  logic signed [15:0] product_b_im;
  logic [21:0]        product_root;
  logic               product_norm;
  logic               product_from_sum;
  logic [4:0]         fetch_tag;
  logic               element_valid;
  logic               element_wide;
  logic [4:0]         element_tag;
  logic signed [23:0] element_new_re;
  logic signed [23:0] element_new_im;
  logic               sum_valid;
  logic               dot_valid;
  logic [4:0]         result_tag;
  logic signed [23:0] sum_re;
  logic signed [23:0] sum_im;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [37:0] dot_re;                  // a norm takes bits 35:0, R bits 29:14
  logic signed [37:0] dot_im;
  /* verilator lint_on UNUSEDSIGNAL */

  logic               rsqrt_start;
  logic               rsqrt_done;
  logic [21:0]        rsqrt_root;
  logic [3:0]         rsqrt_shift;
  logic               rsqrt_deficient;

  logic               job_start;
  logic               column_end;
  logic               last_column_end;
  logic               term_issue;
  logic [3:0]         back_shift;              // g = 14 - zmax

  function automatic logic [2:0] pair(input logic [1:0] layer, input logic [1:0] later);
    unique case ({layer, later})
      4'b0001: return 3'd0;
      4'b0010: return 3'd1;
      4'b0011: return 3'd2;
      4'b0110: return 3'd3;
      4'b0111: return 3'd4;
      default: return 3'd5;
    endcase
  endfunction

  function automatic logic stream(input logic [6:0] at_count, input logic [6:0] at);
    return at_count >= at && at_count < at + 7'(CHAINS);
  endfunction

  function automatic logic [2:0] chain_of(input logic [6:0] at_count, input logic [6:0] at);
    return 3'(at_count - at);
  endfunction

  function automatic logic [23:0] magnitude(input logic signed [23:0] value);
    return value[23] ? 24'(-value) : 24'(value);
  endfunction

  function automatic logic [11:0] saturate12(input logic signed [25:0] value);
    if (value > 26'sd2047) begin
      return 12'h7ff;
    end
    if (value < -26'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  // ELEMENT PORTS
  assign a_re = element_re[a_index];
  assign a_im = element_im[a_index];
  assign v_re = element_re[v_index];
  assign v_im = element_im[v_index];

  // PRODUCT STREAMS
  // Scaling by r[k] gives q in the column streams, and w in back-substitution, from q for the
  // last layer and from each finished sum for the others. A finished sum goes first, and a term
  // waits until its w has been written.
  assign back_shift = 4'd14 - shift_max;
  assign term_issue = phase == SUBSTITUTE && count >= 7'(CHAINS) && !sum_valid && term_active
                    && written[{term_chain, term_source}];

  always_comb begin
    product_issue = 1'b0;
    product_mode = DOT;
    product_first = 1'b0;
    product_last = 1'b0;
    product_round = 1'b1;
    product_wide = 1'b0;
    product_shift = 5'd14;
    product_tag = '0;
    product_norm = 1'b0;
    product_root = root_store[3];
    a_index = '0;
    v_index = exchange_active ? exchange_element : fetch_tag;
    product_from_sum = 1'b0;
    if (phase == NORM && stream(count, NORM_FIRST_AT)) begin
      product_issue = 1'b1;
      product_norm = 1'b1;
      product_round = 1'b0;
      product_tag = 5'b10000;
      a_index = {chain_of(count, NORM_FIRST_AT), 2'd0};
      product_first = chain_of(count, NORM_FIRST_AT) == 3'd0;
      product_last = chain_of(count, NORM_FIRST_AT) == 3'd7;
    end else if (phase == COLUMN) begin
      if (stream(count, QGEN_AT)) begin
        product_issue = 1'b1;
        product_mode = SCALE;
        product_shift = 5'd20 - 5'(rsqrt_shift);
        product_root = rsqrt_root;
        product_tag = {chain_of(count, QGEN_AT), column};
        a_index = {chain_of(count, QGEN_AT), column};
      end else if (stream(count, DOT_NEXT_AT) && column <= 2'd2) begin
        product_issue = 1'b1;
        product_tag = {2'b00, pair(column, column + 2'd1)};
        a_index = {chain_of(count, DOT_NEXT_AT), column};
        v_index = {chain_of(count, DOT_NEXT_AT), column + 2'd1};
        product_first = chain_of(count, DOT_NEXT_AT) == 3'd0;
        product_last = chain_of(count, DOT_NEXT_AT) == 3'd7;
      end else if (stream(count, UPDATE_NEXT_AT) && column <= 2'd2) begin
        product_issue = 1'b1;
        product_mode = UPDATE;
        product_tag = {chain_of(count, UPDATE_NEXT_AT), column + 2'd1};
        a_index = {chain_of(count, UPDATE_NEXT_AT), column};
      end else if (stream(count, NORM_AT) && column <= 2'd2) begin
        product_issue = 1'b1;
        product_norm = 1'b1;
        product_round = 1'b0;
        product_tag = {3'b100, column + 2'd1};
        a_index = {chain_of(count, NORM_AT), column + 2'd1};
        product_first = chain_of(count, NORM_AT) == 3'd0;
        product_last = chain_of(count, NORM_AT) == 3'd7;
      end else if (stream(count, DOT_SECOND_AT) && column <= 2'd1) begin
        product_issue = 1'b1;
        product_tag = {2'b00, pair(column, column + 2'd2)};
        a_index = {chain_of(count, DOT_SECOND_AT), column};
        v_index = {chain_of(count, DOT_SECOND_AT), column + 2'd2};
        product_first = chain_of(count, DOT_SECOND_AT) == 3'd0;
        product_last = chain_of(count, DOT_SECOND_AT) == 3'd7;
      end else if (stream(count, DOT_THIRD_AT) && column == 2'd0) begin
        product_issue = 1'b1;
        product_tag = {2'b00, pair(2'd0, 2'd3)};
        a_index = {chain_of(count, DOT_THIRD_AT), 2'd0};
        v_index = {chain_of(count, DOT_THIRD_AT), 2'd3};
        product_first = chain_of(count, DOT_THIRD_AT) == 3'd0;
        product_last = chain_of(count, DOT_THIRD_AT) == 3'd7;
      end else if (stream(count, UPDATE_SECOND_AT) && column <= 2'd1) begin
        product_issue = 1'b1;
        product_mode = UPDATE;
        product_tag = {chain_of(count, UPDATE_SECOND_AT), column + 2'd2};
        a_index = {chain_of(count, UPDATE_SECOND_AT), column};
      end else if (stream(count, UPDATE_THIRD_AT) && column == 2'd0) begin
        product_issue = 1'b1;
        product_mode = UPDATE;
        product_tag = {chain_of(count, UPDATE_THIRD_AT), 2'd3};
        a_index = {chain_of(count, UPDATE_THIRD_AT), 2'd0};
      end
    end else if (phase == SUBSTITUTE) begin
      product_wide = 1'b1;
      if (count < 7'(CHAINS)) begin
        product_issue = 1'b1;
        product_mode = SCALE;
        product_shift = 5'd20 + 5'(shift_max) - 5'(shift_store[3]);
        product_tag = {count[2:0], 2'd3};
        a_index = {count[2:0], 2'd3};
      end else if (sum_valid) begin
        product_issue = 1'b1;
        product_mode = SCALE;
        product_shift = 5'd20 + 5'(shift_max) - 5'(shift_store[result_tag[1:0]]);
        product_root = root_store[result_tag[1:0]];
        product_tag = result_tag;
        product_from_sum = 1'b1;
      end else begin
        product_issue = term_issue;
        product_mode = BACK;
        product_first = term_source == 2'd3;
        product_last = term_source == term_layer + 2'd1;
        product_shift = 5'(back_shift);
        product_tag = {term_chain, term_layer};
        a_index = {term_chain, term_source};
      end
    end
  end

  assign product_a_re = product_from_sum ? sum_re : a_re;
  assign product_a_im = product_from_sum ? sum_im : a_im;

  // A norm is the real part of conj(v) * v, so both operands come from port a. Updates and
  // back-substitution terms take an R coefficient, and scaling takes r in two halves.
  always_comb begin
    if (product_mode == SCALE) begin
      product_b_re = 16'(product_root[10:0]);
      product_b_im = 16'(product_root[21:11]);
    end else if (product_norm) begin
      product_b_re = a_re[15:0];
      product_b_im = a_im[15:0];
    end else if (product_mode == UPDATE) begin
      product_b_re = coefficient_re[pair(column, product_tag[1:0])];
      product_b_im = coefficient_im[pair(column, product_tag[1:0])];
    end else if (product_mode == BACK) begin
      product_b_re = coefficient_re[pair(term_layer, term_source)];
      product_b_im = coefficient_im[pair(term_layer, term_source)];
    end else begin
      product_b_re = v_re[15:0];
      product_b_im = v_im[15:0];
    end
  end

  hbf_qr_product #(.TAG_BITS(5)) u_product (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .issue       (product_issue),
    .mode        (product_mode),
    .first       (product_first),
    .last        (product_last),
    .round       (product_round),
    .wide        (product_wide),
    .shift       (product_shift),
    .tag         (product_tag),
    .a_re        (product_a_re),
    .a_im        (product_a_im),
    .b_re        (product_b_re),
    .b_im        (product_b_im),
    .fetch_tag   (fetch_tag),
    .fetch_re    (v_re[15:0]),
    .fetch_im    (v_im[15:0]),
    .write_valid (element_valid),
    .write_wide  (element_wide),
    .write_tag   (element_tag),
    .write_re    (element_new_re),
    .write_im    (element_new_im),
    .sum_valid   (sum_valid),
    .dot_valid   (dot_valid),
    .result_tag  (result_tag),
    .sum_re      (sum_re),
    .sum_im      (sum_im),
    .dot_re      (dot_re),
    .dot_im      (dot_im)
  );

  // RECIPROCAL SQUARE ROOT
  assign rsqrt_start = dot_valid && result_tag[4];

  hbf_qr_rsqrt u_rsqrt (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .start     (rsqrt_start),
    .norm      (dot_re[35:0]),
    .done      (rsqrt_done),
    .root      (rsqrt_root),
    .shift     (rsqrt_shift),
    .deficient (rsqrt_deficient)
  );

  // ELEMENTS
  // One write a cycle: the record while it is loaded, else the element from the product unit.
  always_comb begin
    write_enable = element_valid;
    write_index = element_tag;
    write_re = element_new_re;
    write_im = element_new_im;
    if (exchange_active && exchange_load && exchange_count < 6'd32) begin
      write_enable = 1'b1;
      write_index = exchange_element;
      write_re = 24'($signed(record_data[11:0]));
      write_im = 24'($signed(record_data[23:12]));
    end
  end

  always_ff @(posedge clk_core) begin
    if (write_enable) begin
      element_re[write_index] <= write_re;
      element_im[write_index] <= write_im;
    end
  end

  // COEFFICIENTS AND ROOTS
  always_ff @(posedge clk_core) begin
    if (dot_valid && !result_tag[4] && result_tag[2:0] < 3'd6) begin
      coefficient_re[result_tag[2:0]] <= dot_re[29:14];
      coefficient_im[result_tag[2:0]] <= dot_im[29:14];
    end
    if (rsqrt_start) begin
      rsqrt_column <= result_tag[1:0];
    end
    if (rsqrt_done) begin
      root_store[rsqrt_column] <= rsqrt_root;
      shift_store[rsqrt_column] <= rsqrt_shift;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      shift_max <= '0;
      deficient <= 1'b0;
    end else if (job_start) begin
      shift_max <= '0;
      deficient <= 1'b0;
    end else if (rsqrt_done) begin
      if (rsqrt_shift > shift_max) begin
        shift_max <= rsqrt_shift;
      end
      deficient <= deficient | rsqrt_deficient;
    end
  end

  // SEQUENCE
  assign ready = !exchange_active && (phase == IDLE || (phase == OUTPUT && output_settled));
  assign finished = phase == OUTPUT && output_settled && !exchange_active;
  assign job_start = exchange && ready && load;
  assign column_end = column == 2'd0 ? count == FIRST_COLUMN_END : rsqrt_done;
  assign last_column_end = column == 2'd3 && count == QGEN_AT + 7'(CHAINS - 1);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      phase <= IDLE;
      count <= '0;
      column <= '0;
      output_settled <= 1'b0;
    end else begin
      if (count != 7'd127) begin
        count <= count + 7'd1;
      end
      unique case (phase)
        IDLE, OUTPUT: begin
          output_settled <= phase == OUTPUT;
          if (exchange && ready) begin
            phase <= load ? NORM : IDLE;
            count <= '0;
            output_settled <= 1'b0;
          end
        end
        NORM: begin
          if (rsqrt_done) begin
            phase <= COLUMN;
            column <= 2'd0;
            count <= '0;
          end
        end
        COLUMN: begin
          if (last_column_end) begin
            phase <= SUBSTITUTE;
            count <= '0;
          end else if (column != 2'd3 && column_end) begin
            column <= column + 2'd1;
            count <= '0;
          end
        end
        SUBSTITUTE: begin
          if (written_count == 6'd32) begin
            phase <= OUTPUT;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // BACK-SUBSTITUTION ORDER
  // Terms run by layer k from 2 down to 0, by chain i, and by l from 3 down to k + 1, so that the
  // term on w[i][k+1], written last, comes last.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      term_active <= 1'b0;
      term_layer <= '0;
      term_chain <= '0;
      term_source <= '0;
    end else if (phase == COLUMN && last_column_end) begin
      term_active <= 1'b1;
      term_layer <= 2'd2;
      term_chain <= '0;
      term_source <= 2'd3;
    end else if (term_issue) begin
      if (term_source != term_layer + 2'd1) begin
        term_source <= term_source - 2'd1;
      end else begin
        term_source <= 2'd3;
        if (term_chain != 3'd7) begin
          term_chain <= term_chain + 3'd1;
        end else begin
          term_chain <= '0;
          if (term_layer != 2'd0) begin
            term_layer <= term_layer - 2'd1;
          end else begin
            term_active <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      written <= '0;
      written_count <= '0;
      magnitude_valid <= 1'b0;
    end else if (job_start) begin
      written <= '0;
      written_count <= '0;
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= element_valid && element_wide;
      if (element_valid && element_wide) begin
        written[element_tag] <= 1'b1;
        written_count <= written_count + 6'd1;
      end
    end
  end

  // OUTPUT SCALE
  always_ff @(posedge clk_core) begin
    magnitude_re <= element_new_re;
    magnitude_im <= element_new_im;
    if (job_start) begin
      magnitude_or <= '0;
    end else if (magnitude_valid) begin
      magnitude_or <= magnitude_or | magnitude(magnitude_re) | magnitude(magnitude_im);
    end
  end

  always_ff @(posedge clk_core) begin
    if (phase == OUTPUT && !output_settled) begin
      output_shift <= '0;
      for (int position = 11; position < 24; position++) begin
        if (magnitude_or[position]) begin
          output_shift <= 4'(position - 10);
        end
      end
    end
  end

  // EXCHANGE
  // The finished w leave as precoder elements while the next record comes in, chain by chain
  // within each layer, so that layer 0 of the new job is complete after 8 cycles.
  assign exchange_element = {exchange_count[2:0], exchange_count[4:3]};
  assign record_element = exchange_element;
  assign exchange_done = exchange_active && exchange_count == EXCHANGE_END;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      exchange_active <= 1'b0;
      exchange_convert <= 1'b0;
      exchange_load <= 1'b0;
      exchange_count <= '0;
    end else if (exchange && ready) begin
      exchange_active <= convert || load;
      exchange_convert <= convert;
      exchange_load <= load;
      exchange_count <= '0;
    end else if (exchange_active) begin
      exchange_count <= exchange_count + 6'd1;
      if (exchange_count == EXCHANGE_END) begin
        exchange_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (exchange && ready) begin
      exchange_deficient <= deficient;
    end
  end

  // CONVERSION
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      convert_valid <= 1'b0;
      rounded_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      convert_valid <= exchange_active && exchange_convert && exchange_count < 6'd32;
      rounded_valid <= convert_valid;
      result_valid <= rounded_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    convert_element <= exchange_element;
    convert_re <= v_re;
    convert_im <= v_im;
    rounded_element <= convert_element;
    if (output_shift == 4'd0) begin
      rounded_re <= 26'(convert_re);
      rounded_im <= -26'(convert_im);
    end else begin
      rounded_re <= 26'(convert_re) + (26'sd1 <<< (output_shift - 4'd1));
      rounded_im <= (26'sd1 <<< (output_shift - 4'd1)) - 26'(convert_im);
    end
    result_element <= rounded_element;
    if (exchange_deficient) begin
      result_data <= '0;
    end else begin
      result_data <= {saturate12(rounded_im >>> output_shift), saturate12(rounded_re >>> output_shift)};
    end
  end

endmodule

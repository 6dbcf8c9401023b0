// Read client of the matcher: fetches clamped rows of a plane and cuts them into words of WORD samples.
// Each row is read as whole beats, edge samples are replicated lane by lane, and a shifter aligns the row start.
module fba_match_fetch #(
  parameter int WORD         = 12,
  parameter int COARSE_ROWS  = 47,
  parameter int COARSE_WORDS = 4,
  parameter int FINE_ROWS    = 24,
  parameter int FINE_WORDS   = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // task
  input  logic                 start,
  output logic                 busy,
  input  logic [31:0]          base,
  input  logic [15:0]          stride,
  input  logic [12:0]          width,
  input  logic [12:0]          height,
  input  logic signed [15:0]   left,
  input  logic signed [15:0]   top,
  input  logic                 fine,

  // read client
  output logic                 req_valid,
  input  logic                 req_ready,
  output logic [31:0]          req_addr,
  output logic [4:0]           req_beats,
  input  logic                 data_valid,
  output logic                 data_ready,
  input  logic [255:0]         rd_data,

  // aligned words
  output logic                 word_valid,
  input  logic                 word_ready,
  output logic [WORD*10-1:0]   word_data,
  output logic [5:0]           word_row,
  output logic [2:0]           word_index,
  output logic                 word_row_end
);

  localparam int BEAT = 160;

  // task geometry
  logic [26:0]        plane_base;
  logic [10:0]        plane_stride;
  logic [12:0]        height_last;
  logic               task_fine;
  logic [5:0]         row_count;
  logic [2:0]         word_count;
  logic [3:0]         offset;
  logic signed [11:0] ext_first;
  logic               ext_more;
  logic [2:0]         ext_count;
  logic [8:0]         beat_last;
  logic [3:0]         edge_lane;
  logic [8:0]         real_first;
  logic [2:0]         real_count;
  logic [8:0]         real_last;
  logic signed [11:0] ext_end;

  // The task shape is one of two fixed ones, so only the choice between them is stored. A row takes the beats
  // of its shape's last sample at offset 0, and one more where the offset carries that sample into the next
  // beat.
  localparam int COARSE_SPAN = WORD * COARSE_WORDS - 1;
  localparam int FINE_SPAN   = WORD * FINE_WORDS - 1;

  if (COARSE_ROWS != FINE_ROWS || COARSE_WORDS != FINE_WORDS) begin : g_shapes
    always_ff @(posedge clk) begin
      if (start) begin
        task_fine <= fine;
      end
    end
  end else begin : g_shape
    assign task_fine = 1'b0;
  end

  assign row_count = task_fine ? 6'(FINE_ROWS) : 6'(COARSE_ROWS);
  assign word_count = task_fine ? 3'(FINE_WORDS) : 3'(COARSE_WORDS);
  assign ext_count = (task_fine ? 3'(FINE_SPAN / 16 + 1) : 3'(COARSE_SPAN / 16 + 1)) + 3'(ext_more);

  always_ff @(posedge clk) begin
    if (start) begin
      plane_base <= base[31:5];
      plane_stride <= stride[15:5];
      height_last <= height - 13'd1;
      offset <= left[3:0];
      ext_first <= 12'(left >>> 4);
      ext_more <= (fine ? 5'(FINE_SPAN % 16) : 5'(COARSE_SPAN % 16)) + 5'(left[3:0]) >= 5'd16;
      beat_last <= 9'((width - 13'd1) >> 4);
      edge_lane <= 4'(width - 13'd1);
    end
  end

  // real beats of a row
  assign ext_end = ext_first + $signed({9'd0, ext_count}) - 12'sd1;

  always_comb begin
    if (ext_first < 0)
      real_first = '0;
    else if (ext_first > $signed({3'b000, beat_last}))
      real_first = beat_last;
    else
      real_first = 9'(ext_first);
    if (ext_end < 0)
      real_last = '0;
    else if (ext_end > $signed({3'b000, beat_last}))
      real_last = beat_last;
    else
      real_last = 9'(ext_end);
  end

  assign real_count = 3'(real_last - real_first) + 3'd1;

  // The row geometry settles in the first cycles of the multiply, long before the first request needs it. Its
  // sums are split at bit 12 with the carry in a register, so no adder is wider than 15 bits.
  logic [8:0]  first_lane;
  logic [2:0]  row_beats;
  logic [12:0] base_low;
  logic [26:0] row_base;
  logic [12:0] base_next_low;
  logic [26:0] row_base_next;
  logic [14:0] base_next_high_plus;

  always_ff @(posedge clk) begin
    first_lane <= real_first;
    row_beats <= real_count;
    base_low <= {1'b0, plane_base[11:0]} + {4'd0, first_lane};
    row_base <= {plane_base[26:12] + 15'(base_low[12]), base_low[11:0]};
    base_next_low <= {1'b0, row_base[11:0]} + {2'd0, plane_stride};
    row_base_next <= {row_base[26:12] + 15'(base_next_low[12]), base_next_low[11:0]};
    base_next_high_plus <= row_base_next[26:12] + 15'd1;
  end

  // first row address by shift and add
  typedef enum logic [1:0] {REQ_IDLE, REQ_MULTIPLY, REQ_ISSUE} req_state_t;
  req_state_t         req_state;
  logic [10:0]        multiplier;
  logic [3:0]         multiply_step;
  logic [11:0]        product_low;
  logic               product_carry;
  logic [9:0]         product_high;
  logic               first_carry;
  logic               ahead_carry;
  logic [14:0]        first_high;
  logic [26:0]        row_address;
  logic [26:0]        row_ahead;
  logic [14:0]        ahead_high_plus;
  logic [12:0]        ahead_low_next;
  logic signed [15:0] row_y;
  logic [5:0]         req_row;
  logic [2:0]         req_left;
  logic [26:0]        beat_address;
  logic [2:0]         burst;
  logic [26:0]        next_row;
  logic               row_steps;
  logic               data_busy;

  // Addresses, bases and strides are counted in beats of 32 bytes, because their low five bits are always zero.
  // A burst ends at the next 4 KB page. It is worked out with the address, so the request leaves from registers.
  // A row is split only there, so its second burst starts at the next page.
  function automatic logic [2:0] fit_page(input logic [2:0] beats, input logic [26:0] address);
    logic [7:0] room;
    room = 8'd128 - {1'b0, address[6:0]};
    return (8'(beats) > room) ? 3'(room) : beats;
  endfunction

  // The address of the following row is kept one stride ahead, so a row change needs only a select.
  assign first_high = {5'd0, product_high} + row_base[26:12] + 15'(first_carry);
  assign next_row = row_steps ? row_ahead : row_address;
  assign row_steps = (row_y >= 0) && (row_y < $signed({3'b000, height_last}));
  assign ahead_low_next = {1'b0, row_ahead[11:0]} + {2'd0, plane_stride};

  // The row ahead keeps its upper half plus one in a register, so a carry out of the low half only selects. The
  // copy is refreshed one cycle late, which is safe because a stride below 2048 beats never carries twice in a row.
  always_ff @(posedge clk) begin
    if (req_state == REQ_MULTIPLY && multiply_step == 4'd0)
      ahead_high_plus <= {5'd0, product_high} + base_next_high_plus + 15'(ahead_carry);
    else
      ahead_high_plus <= row_ahead[26:12] + 15'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_state <= REQ_IDLE;
    end else begin
      case (req_state)
        REQ_IDLE: begin
          if (start)
            req_state <= REQ_MULTIPLY;
        end
        REQ_MULTIPLY: begin
          if (multiply_step == 4'd0)
            req_state <= REQ_ISSUE;
        end
        REQ_ISSUE: begin
          if (req_ready && req_left == burst && req_row == row_count - 6'd1)
            req_state <= REQ_IDLE;
        end
        default: req_state <= REQ_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (req_state)
      REQ_IDLE: begin
        multiply_step <= 4'd12;
        row_y <= top;
        req_row <= '0;
      end
      REQ_MULTIPLY: begin
        multiply_step <= multiply_step - 4'd1;
        // A clamped row is below 2048. Step 12 clamps it, step 11 takes its two top bits and steps 10 to 2 the
        // rest, with the carry out of the low 12 product bits added one step late. Steps 1 and 0 add the row
        // base, low half first. The first row is still in row_y here, since that moves only while requests issue.
        if (multiply_step == 4'd12) begin
          if (row_y < 0)
            multiplier <= '0;
          else if (row_y > $signed({3'b000, height_last}))
            multiplier <= height_last[10:0];
          else
            multiplier <= row_y[10:0];
        end else if (multiply_step == 4'd11) begin
          {product_carry, product_low} <= {1'b0, multiplier[10] ? plane_stride : 11'd0, 1'b0}
                                          + {2'd0, multiplier[9] ? plane_stride : 11'd0};
          product_high <= '0;
          multiplier <= {multiplier[8:0], 2'b00};
        end else if (multiply_step >= 4'd2) begin
          {product_carry, product_low} <= {1'b0, product_low[10:0], 1'b0} + {2'd0, multiplier[10] ? plane_stride : 11'd0};
          product_high <= {9'(product_high + 10'(product_carry)), product_low[11]};
          multiplier <= {multiplier[9:0], 1'b0};
        end else if (multiply_step == 4'd1) begin
          {first_carry, row_address[11:0]} <= {1'b0, product_low} + {1'b0, row_base[11:0]};
          {ahead_carry, row_ahead[11:0]} <= {1'b0, product_low} + {1'b0, row_base_next[11:0]};
          product_high <= product_high + 10'(product_carry);
        end else begin
          row_address[26:12] <= first_high;
          row_ahead[26:12] <= {5'd0, product_high} + row_base_next[26:12] + 15'(ahead_carry);
          beat_address <= {first_high, row_address[11:0]};
          req_left <= row_beats;
          burst <= fit_page(row_beats, {15'd0, row_address[11:0]});
        end
      end
      REQ_ISSUE: begin
        if (req_ready) begin
          if (req_left == burst) begin
            req_row <= req_row + 6'd1;
            row_y <= row_y + 16'sd1;
            req_left <= row_beats;
            row_address <= next_row;
            if (row_steps)
              row_ahead <= {ahead_low_next[12] ? ahead_high_plus : row_ahead[26:12], ahead_low_next[11:0]};
            beat_address <= next_row;
            burst <= fit_page(row_beats, next_row);
          end else begin
            req_left <= req_left - burst;
            beat_address <= {beat_address[26:7] + 20'd1, 7'd0};
            burst <= req_left - burst;
          end
        end
      end
      default: ;
    endcase
  end

  assign req_valid = (req_state == REQ_ISSUE);
  assign req_addr = {beat_address, 5'd0};
  assign req_beats = {2'b00, burst};

  // beat queue, samples only
  logic [1:0][BEAT-1:0] queue;
  logic [1:0]           queue_count;
  logic                 queue_push;
  logic                 queue_pop;
  logic [BEAT-1:0]      head;
  logic [BEAT-1:0]      incoming;

  always_comb begin
    for (int lane = 0; lane < 16; lane++)
      incoming[lane*10 +: 10] = rd_data[lane*16 +: 10];
  end

  assign data_ready = (queue_count != 2'd2);
  assign queue_push = data_valid & data_ready;
  assign head = queue[0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      queue_count <= '0;
    else
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue[0] <= (queue_count == 2'd2) ? queue[1] : incoming;
      queue[1] <= incoming;
    end else if (queue_push) begin
      if (queue_count == 2'd0)
        queue[0] <= incoming;
      queue[1] <= incoming;
    end
  end

  // edge replication
  logic [2:0]         ext_index;
  logic signed [11:0] ext_beat;
  logic [BEAT-1:0]    current;
  logic [BEAT-1:0]    previous;
  logic [9:0]         edge_sample;
  logic               left_of_plane;
  logic               right_of_plane;
  logic               at_last_beat;

  assign left_of_plane = ext_beat < 0;
  assign right_of_plane = ext_beat > $signed({3'b000, beat_last});
  assign at_last_beat = ext_beat == $signed({3'b000, beat_last});
  assign edge_sample = head[edge_lane*10 +: 10];

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      if (left_of_plane)
        current[lane*10 +: 10] = head[9:0];
      else if (right_of_plane || (at_last_beat && 4'(lane) > edge_lane))
        current[lane*10 +: 10] = edge_sample;
      else
        current[lane*10 +: 10] = head[lane*10 +: 10];
    end
  end

  // word alignment
  logic [5:0]         data_row;
  logic [2:0]         word;
  logic [6:0]         word_end;
  logic [6:0]         next_end;
  logic               word_here;
  logic               next_here;
  logic               last_word;
  logic               advance;
  logic [2*BEAT-1:0]  pair;
  logic [3:0]         shift;

  assign next_end = word_end + 7'(WORD);
  assign word_here = word_end[6:4] == ext_index;
  assign next_here = next_end[6:4] == ext_index;
  assign last_word = word == word_count - 3'd1;
  assign shift = word_end[3:0];
  assign pair = {current, previous};

  // shifter by 8, 4, 2 and 1 samples
  logic [(WORD+15)*10-1:0] shift0;
  logic [(WORD+7)*10-1:0]  shift8;
  logic [(WORD+3)*10-1:0]  shift4;
  logic [(WORD+1)*10-1:0]  shift2;

  assign shift0 = pair[(17-WORD)*10 +: (WORD+15)*10];
  assign shift8 = shift[3] ? shift0[80 +: (WORD+7)*10] : shift0[0 +: (WORD+7)*10];
  assign shift4 = shift[2] ? shift8[40 +: (WORD+3)*10] : shift8[0 +: (WORD+3)*10];
  assign shift2 = shift[1] ? shift4[20 +: (WORD+1)*10] : shift4[0 +: (WORD+1)*10];
  assign word_data = shift[0] ? shift2[10 +: WORD*10] : shift2[0 +: WORD*10];

  assign word_valid = data_busy & (queue_count != 2'd0) & word_here;
  assign word_row = data_row;
  assign word_index = word;
  assign word_row_end = last_word;
  assign advance = data_busy & (queue_count != 2'd0) & (word_here ? (word_ready & (last_word | ~next_here)) : 1'b1);
  assign queue_pop = advance & ((ext_index == ext_count - 3'd1) | (!left_of_plane && ext_beat < $signed({3'b000, beat_last})));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_busy <= 1'b0;
    end else if (start) begin
      data_busy <= 1'b1;
    end else if (advance && word_here && last_word && data_row == row_count - 6'd1) begin
      data_busy <= 1'b0;
    end
  end

  // The beat number and the end of the next word are kept in registers, so that no adder sits in front of the
  // edge replication and the shifter.
  always_ff @(posedge clk) begin
    if (start) begin
      data_row <= '0;
      word <= '0;
      ext_index <= '0;
      ext_beat <= 12'(left >>> 4);
      word_end <= 7'(left[3:0]) + 7'(WORD - 1);
    end else begin
      if (word_valid && word_ready) begin
        word <= last_word ? 3'd0 : word + 3'd1;
        word_end <= last_word ? 7'(offset) + 7'(WORD - 1) : next_end;
      end
      if (advance) begin
        previous <= current;
        if (word_here && last_word) begin
          ext_index <= '0;
          ext_beat <= ext_first;
          data_row <= data_row + 6'd1;
        end else begin
          ext_index <= ext_index + 3'd1;
          ext_beat <= ext_beat + 12'sd1;
        end
      end
    end
  end

  assign busy = data_busy | (req_state != REQ_IDLE);

endmodule

// Source alignment between the line window and the lanes.
// The scheduler hands over windows (one coil of one line at LANES + 2
// consecutive readout points) ahead of their use. Each window takes one of two
// entries, is read from the line window one 8-sample word at a time and is
// written into the entry already aligned, so that position l of the entry is
// the first sample of lane l. Words outside points 0 to 255 and windows of the
// zero line are written with zeros without a read. A load moves the head entry
// into the lanes' sample registers, together with a word of it that arrives in
// the same cycle, and each shift after it moves the samples down by one lane,
// fed from the two extra samples kept here.

module kse_align #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               stall,

  // windows from the scheduler
  input  logic               window_valid,
  output logic               window_ready,
  input  logic [1:0]         window_slot,
  input  logic [2:0]         window_coil,
  input  logic               window_zero,
  input  logic signed [9:0]  window_base,
  input  logic [1:0]         window_extra,

  // line window reads
  output logic               rd_valid,
  output logic [9:0]         rd_addr,
  input  logic               rd_ready,
  input  logic [255:0]       rd_data,

  // stage 5 sample actions, and whether they can go ahead in this cycle and the next
  input  logic               x_load,
  input  logic               x_shift,
  output logic               head_ready,
  output logic               next_ready,
  output logic               head_ready_next,
  output logic               next_ready_next,

  // lane samples
  output logic [31:0]        x_load_data [LANES],
  output logic [31:0]        x_top
);

  localparam int ENTRIES = 2;
  localparam int POSITIONS = LANES + 2;

  // Entry state
  logic              busy [ENTRIES];
  logic [1:0]        slot [ENTRIES];
  logic [2:0]        coil [ENTRIES];
  logic              zero [ENTRIES];
  logic [2:0]        offset [ENTRIES];
  logic [1:0]        words [ENTRIES];
  logic [1:0]        requested [ENTRIES];
  logic [1:0]        arrived [ENTRIES];
  logic signed [6:0] next_word [ENTRIES];
  logic [31:0]       data [ENTRIES][POSITIONS];

  logic alloc_pointer;
  logic request_pointer;
  logic head_pointer;

  // Words of a new window
  logic signed [9:0] last_point;
  logic signed [6:0] first_word;
  logic signed [6:0] last_word;
  logic [1:0]        word_count;
  logic              allocate;
  logic              consume;

  assign consume = x_load && !stall;

  assign last_point = window_base + 10'(LANES - 1) + 10'(window_extra);
  assign first_word = 7'(window_base >>> 3);
  assign last_word = 7'(last_point >>> 3);
  assign word_count = 2'(last_word - first_word + 7'sd1);

  // The head entry takes a new window in the cycle in which it is loaded
  assign window_ready = !busy[alloc_pointer] || (consume && alloc_pointer == head_pointer);
  assign allocate = window_valid && window_ready;

  // Request, of the first word of a window already in the cycle in which it
  // is taken, when the earlier windows have all their words requested
  logic              request_new;
  logic              request_pending;
  logic              request_real;
  logic              request_taken;
  logic              request_entry;
  logic [1:0]        request_index;
  logic [1:0]        request_count;
  logic signed [6:0] request_word;
  logic [1:0]        request_slot;
  logic [2:0]        request_coil;
  logic              request_zero;

  assign request_entry = request_pointer;
  assign request_new = allocate && (request_pointer == alloc_pointer);
  assign request_index = request_new ? 2'd0 : requested[request_entry];
  assign request_count = request_new ? word_count : words[request_entry];
  assign request_word = request_new ? first_word : next_word[request_entry];
  assign request_slot = request_new ? window_slot : slot[request_entry];
  assign request_coil = request_new ? window_coil : coil[request_entry];
  assign request_zero = request_new ? window_zero : zero[request_entry];
  assign request_pending = request_new || (busy[request_entry] && (requested[request_entry] != words[request_entry]));
  assign request_real = !request_zero && (request_word >= 7'sd0) && (request_word <= 7'sd31);
  assign request_taken = request_pending && (!request_real || rd_ready);

  assign rd_valid = request_pending && request_real;
  assign rd_addr = {request_slot, request_coil, request_word[4:0]};

  // Returning words, two cycles after the read
  logic       return_valid [2];
  logic       return_real [2];
  logic       return_entry [2];
  logic [1:0] return_word [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid[0] <= 1'b0;
      return_valid[1] <= 1'b0;
    end else begin
      return_valid[0] <= request_taken;
      return_valid[1] <= return_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    return_real[0] <= request_real;
    return_entry[0] <= request_entry;
    return_word[0] <= request_index;
    return_real[1] <= return_real[0];
    return_entry[1] <= return_entry[0];
    return_word[1] <= return_word[0];
  end

  // Rotate the word so that sample n goes to every position k with k mod 8 = n
  logic [2:0]  write_offset;
  logic [31:0] word_sample [8];
  logic [31:0] rotated [8];

  assign write_offset = offset[return_entry[1]];

  always_comb begin
    for (int sample = 0; sample < 8; sample++) begin
      word_sample[sample] = rd_data[32 * sample +: 32];
    end
    for (int sample = 0; sample < 8; sample++) begin
      rotated[sample] = return_real[1] ? word_sample[3'(sample) + write_offset] : 32'd0;
    end
  end

  logic written [ENTRIES][POSITIONS];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    for (genvar position = 0; position < POSITIONS; position++) begin : g_position
      logic [4:0] point;

      assign point = 5'(position) + 5'(offset[entry]);
      assign written[entry][position] = return_valid[1] && (return_entry[1] == 1'(entry))
                                        && (point[4:3] == return_word[1]);

      always_ff @(posedge clk) begin
        if (written[entry][position]) begin
          data[entry][position] <= rotated[position % 8];
        end
      end
    end
  end

  // Entry bookkeeping, with the state of the next cycle worked out here so
  // that the scheduler can register its stall
  logic              busy_next [ENTRIES];
  logic [1:0]        words_next [ENTRIES];
  logic [1:0]        requested_next [ENTRIES];
  logic [1:0]        arrived_next [ENTRIES];
  logic              alloc_pointer_next;
  logic              request_pointer_next;
  logic              head_pointer_next;

  always_comb begin
    busy_next = busy;
    words_next = words;
    requested_next = requested;
    arrived_next = arrived;
    alloc_pointer_next = alloc_pointer;
    request_pointer_next = request_pointer;
    head_pointer_next = head_pointer;

    if (return_valid[1]) begin
      arrived_next[return_entry[1]] = arrived[return_entry[1]] + 2'd1;
    end

    if (consume) begin
      busy_next[head_pointer] = 1'b0;
      head_pointer_next = !head_pointer;
    end

    // after the load and the last word of the old window
    if (allocate) begin
      busy_next[alloc_pointer] = 1'b1;
      words_next[alloc_pointer] = word_count;
      requested_next[alloc_pointer] = 2'd0;
      arrived_next[alloc_pointer] = 2'd0;
      alloc_pointer_next = !alloc_pointer;
    end

    if (request_taken) begin
      requested_next[request_entry] = request_index + 2'd1;
      if (request_index + 2'd1 == request_count) begin
        request_pointer_next = !request_pointer;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_pointer <= 1'b0;
      request_pointer <= 1'b0;
      head_pointer <= 1'b0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        busy[entry] <= 1'b0;
        requested[entry] <= 2'd0;
        arrived[entry] <= 2'd0;
      end
    end else begin
      alloc_pointer <= alloc_pointer_next;
      request_pointer <= request_pointer_next;
      head_pointer <= head_pointer_next;
      busy <= busy_next;
      requested <= requested_next;
      arrived <= arrived_next;
    end
  end

  always_ff @(posedge clk) begin
    words <= words_next;
    if (allocate) begin
      slot[alloc_pointer] <= window_slot;
      coil[alloc_pointer] <= window_coil;
      zero[alloc_pointer] <= window_zero;
      offset[alloc_pointer] <= window_base[2:0];
      next_word[alloc_pointer] <= first_word;
    end
    if (request_taken) begin
      next_word[request_entry] <= request_word + 7'sd1;
    end
  end

  // An entry is ready when all its words are in, or its last word arrives in
  // this cycle and goes straight to the lanes
  logic arriving [ENTRIES];
  logic arriving_next [ENTRIES];
  logic entry_ready [ENTRIES];
  logic entry_ready_next [ENTRIES];

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      arriving[entry] = return_valid[1] && (return_entry[1] == 1'(entry));
      arriving_next[entry] = return_valid[0] && (return_entry[0] == 1'(entry));
      entry_ready[entry] = busy[entry] && (arrived[entry] == words[entry]
                                           || (arriving[entry] && arrived[entry] + 2'd1 == words[entry]));
      entry_ready_next[entry] = busy_next[entry] && (arrived_next[entry] == words_next[entry]
                                                     || (arriving_next[entry] && arrived_next[entry] + 2'd1 == words_next[entry]));
    end
  end

  assign head_ready = entry_ready[head_pointer];
  assign next_ready = entry_ready[!head_pointer];
  assign head_ready_next = entry_ready_next[head_pointer_next];
  assign next_ready_next = entry_ready_next[!head_pointer_next];

  // Lane samples and the two extra samples for the top lane
  logic [31:0] loaded [POSITIONS];
  logic [31:0] extra [2];

  always_comb begin
    for (int position = 0; position < POSITIONS; position++) begin
      loaded[position] = written[head_pointer][position] ? rotated[position % 8] : data[head_pointer][position];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      x_load_data[lane] = loaded[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      extra[0] <= loaded[LANES];
      extra[1] <= loaded[LANES + 1];
    end else if (x_shift && !stall) begin
      extra[0] <= extra[1];
    end
  end

  assign x_top = extra[0];

  assert property (@(posedge clk) disable iff (!rst_n) consume |-> head_ready)
    else $error("window loaded before it arrived");

endmodule

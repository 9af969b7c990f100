// Eligibility macro, leaf-word summary and the leaf-fetch arbiter with its patching.
module voq_bitmap
  import voq_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  // ELIGIBILITY WRITE
  input  logic                write_valid,
  input  logic [4:0]          write_word,
  input  logic [63:0]         write_mask,
  input  logic [63:0]         write_data,

  // SUMMARY
  input  logic                summary_set_valid,
  input  logic [4:0]          summary_set_word,
  output logic [31:0]         summary,
  input  logic                return_valid,        // head return, may free a VOQ
  input  logic [4:0]          return_word,
  output logic [31:0]         hot,
  input  logic [VOQS-1:0]     empty_pending,

  // ENGINE FETCHES
  input  logic [7:0]          fetch_request,
  input  logic [1:0]          fetch_word [8],
  input  logic [7:0]          engine_idle,
  input  logic [7:0]          retire_valid,        // an engine drops a word with nothing eligible
  input  logic [1:0]          retire_word [8],
  output logic [7:0]          fetch_granted,
  output logic [7:0]          fetch_in_flight,

  // NOTIFICATION FETCH
  input  logic                notify_valid,
  input  logic [4:0]          notify_word,

  // CONFIGURATION READ
  input  logic                config_read_valid,
  input  logic [VOQ_BITS-1:0] config_read_voq,
  output logic                config_backlogged,   // the cycle after config_read_valid
  output logic                config_credited,
  output logic                config_summary,

  // LANDING
  output logic [7:0]          land_valid,
  output logic [1:0]          land_word,
  output logic [31:0]         land_backlogged,
  output logic [31:0]         land_credited
);

  // FETCH ARBITER
  // A configuration read comes first, then the engines by class. The fetch
  // that a notification makes for an idle engine is that engine's request,
  // so it never overtakes a higher class.
  logic       notify_fetch;
  logic [7:0] request;
  logic [1:0] request_word [8];
  logic       read_valid;
  logic [4:0] read_word;
  logic [2:0] read_engine;
  logic       read_config;

  assign notify_fetch = notify_valid && engine_idle[notify_word[4:2]];

  always_comb begin
    for (int engine = 0; engine < 8; engine++) begin
      request[engine] = fetch_request[engine];
      request_word[engine] = fetch_word[engine];
      if (notify_fetch && notify_word[4:2] == 3'(engine)) begin
        request[engine] = 1'b1;
        request_word[engine] = notify_word[1:0];
      end
    end
  end

  always_comb begin
    fetch_granted = '0;
    read_valid = 1'b0;
    read_word = '0;
    read_engine = '0;
    read_config = 1'b0;
    if (config_read_valid) begin
      read_valid = 1'b1;
      read_word = config_read_voq[9:5];
      read_config = 1'b1;
    end else begin
      for (int engine = 0; engine < 8; engine++) begin
        if (request[engine]) begin
          read_valid = 1'b1;
          read_word = {3'(engine), request_word[engine]};
          read_engine = 3'(engine);
        end
      end
      if (read_valid && !(notify_fetch && notify_word[4:2] == read_engine)) begin
        fetch_granted[read_engine] = 1'b1;
      end
    end
  end

  // ELIGIBILITY MACRO
  logic [63:0] read_data;

  voq_ram eligibility (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  ({1'b0, read_word}),
    .read_data     (read_data),
    .write_enable  (write_valid),
    .write_address ({1'b0, write_word}),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // READ STAGE
  logic        stage_valid;
  logic [4:0]  stage_word;
  logic [2:0]  stage_engine;
  logic        stage_config;
  logic [4:0]  stage_bit;
  logic        previous_write_valid;
  logic [4:0]  previous_write_word;
  logic [63:0] previous_write_mask;
  logic [63:0] previous_write_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_word <= '0;
      stage_engine <= '0;
      stage_config <= 1'b0;
      stage_bit <= '0;
      previous_write_valid <= 1'b0;
      previous_write_word <= '0;
      previous_write_mask <= '0;
      previous_write_data <= '0;
    end else begin
      stage_valid <= read_valid;
      stage_word <= read_word;
      stage_engine <= read_engine;
      stage_config <= read_config;
      stage_bit <= config_read_voq[4:0];
      previous_write_valid <= write_valid;
      previous_write_word <= write_word;
      previous_write_mask <= write_mask;
      previous_write_data <= write_data;
    end
  end

  always_comb begin
    fetch_in_flight = '0;
    fetch_in_flight[stage_engine] = stage_valid && !stage_config;
  end

  // PATCHING
  // The write that lands at the read edge returns X in the macro and the
  // write issued in the data cycle lands with the engine, so both overlay
  // the fetched word before an engine takes it.
  logic [63:0] read_patched;
  logic [63:0] fetch_patched;

  always_comb begin
    read_patched = read_data;
    if (previous_write_valid && previous_write_word == stage_word) begin
      read_patched = (read_data & ~previous_write_mask) | (previous_write_data & previous_write_mask);
    end
    fetch_patched = read_patched;
    if (write_valid && write_word == stage_word) begin
      fetch_patched = (read_patched & ~write_mask) | (write_data & write_mask);
    end
  end

  always_comb begin
    land_valid = '0;
    land_valid[stage_engine] = stage_valid && !stage_config;
  end

  assign land_word = stage_word[1:0];
  assign land_backlogged = fetch_patched[31:0];
  assign land_credited = fetch_patched[63:32];

  // The configuration read sees the macro as it stood at its read edge.
  assign config_backlogged = read_patched[{1'b0, stage_bit}];
  assign config_credited = read_patched[{1'b1, stage_bit}];
  assign config_summary = summary[stage_word];

  // SUMMARY
  // A fetch that finds nothing backlogged and credited clears its word's bit,
  // and so does an engine that drops the word from slot 0 for the same
  // reason, unless a write sets it in the same cycle. A stale bit would cost
  // the engine a fetch that finds nothing.
  logic [31:0] pending_bits;
  logic        word_empty;

  assign pending_bits = empty_pending[32*stage_word +: 32];
  assign word_empty = ~|(fetch_patched[31:0] & fetch_patched[63:32] & ~pending_bits);

  always_ff @(posedge clk) begin
    if (reset) begin
      summary <= '0;
    end else begin
      for (int word = 0; word < LEAF_WORDS; word++) begin
        if (summary_set_valid && summary_set_word == 5'(word)) begin
          summary[word] <= 1'b1;
        end else if (stage_valid && !stage_config && word_empty && stage_word == 5'(word)) begin
          summary[word] <= 1'b0;
        end else if (retire_valid[word / 4] && retire_word[word / 4] == 2'(word % 4)) begin
          summary[word] <= 1'b0;
        end
      end
    end
  end

  // CHANGED WORDS
  // A word is marked when a notification, a credit grant or a head return
  // may have given it a candidate, and cleared when a fetch of it lands,
  // because the landing carries every such change.
  always_ff @(posedge clk) begin
    if (reset) begin
      hot <= '0;
    end else begin
      for (int word = 0; word < LEAF_WORDS; word++) begin
        if ((summary_set_valid && summary_set_word == 5'(word)) || (return_valid && return_word == 5'(word))) begin
          hot[word] <= 1'b1;
        end else if (stage_valid && !stage_config && stage_word == 5'(word)) begin
          hot[word] <= 1'b0;
        end
      end
    end
  end

endmodule

// Frame control: parses the rx FIFO's words into symbols and carriers, and issues one carrier
// per slot of two core cycles on slot phase 0 (two words per data carrier, four per record).
// A completed carrier waits in the issue register while the next one is assembled, so the parse
// never stops for slot phase. It also keeps the activity windows behind the datapath clock gates,
// and accepts or refuses host store accesses, holding off the next symbol while an accepted
// channel, noise or copy store access or a fill runs. The parse state has its own reset, which
// link_reset also asserts.
module frame_ctrl #(
  // Clock edges after an issue that each gated branch needs
  parameter int CHAN_WINDOW = 3,
  parameter int NOISE_WINDOW = 26,
  parameter int DETECTOR_WINDOW = 25,
  parameter int COPY_WINDOW = 27,
  parameter int TONEMAP_WINDOW = 44
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        parse_rst_n,

  // rx FIFO, core side
  input  logic        fifo_valid,
  input  logic [25:0] fifo_data,
  output logic        fifo_read,

  // Issue
  output logic        slot_phase,
  output logic        issue_valid,
  output logic        issue_preamble,
  output logic [10:0] issue_carrier,
  output logic        issue_first,
  output logic        issue_impulse,
  output logic [95:0] issue_record,

  // Status
  output logic        frame_error,
  output logic        symbol_done,
  output logic [2:0]  drop_count,
  output logic        busy,

  // Clock gate enables of the datapath branches, apart from host accesses and BIST
  output logic        chan_active,
  output logic        noise_active,
  output logic        detector_active,
  output logic        copy_active,
  output logic        tonemap_active,
  input  logic        packer_busy,

  // Host store access and noise fill
  input  logic        store_request,
  input  logic [1:0]  store_select,
  input  logic        fill_request,
  input  logic        store_done,
  input  logic        fill_done,
  output logic        store_refused,
  output logic        fill_refused,
  output logic        host_start,
  output logic        fill_start
);

  localparam logic [1:0] STORE_TONEMAP = 2'd2;

  // Word fields
  logic        word_impulse;
  logic        word_frame;
  logic [23:0] word_data;

  assign {word_impulse, word_frame, word_data} = fifo_data;

  // Slot rhythm
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase <= 1'b0;
    end else begin
      slot_phase <= !slot_phase;
    end
  end

  // Parse state
  typedef enum logic [1:0] {
    OUTSIDE,
    SYMBOL,
    RESERVED
  } parse_state_t;

  parse_state_t state;
  logic         preamble;
  logic [10:0]  remaining;
  logic [10:0]  next_carrier;
  logic         first_pending;
  logic [1:0]   word_count;
  logic         assembled;
  logic         impulse;

  assign issue_valid = assembled && !slot_phase;

  // A carrier's last word waits for the assembled one to leave, and a header for an accepted
  // channel, noise or copy store access or a fill
  logic access_busy;
  logic accept_hold;
  logic last_word;
  logic word_allowed;
  logic header_allowed;

  assign last_word = word_count == (preamble ? 2'd3 : 2'd1);
  assign word_allowed = state != SYMBOL || !last_word || !assembled || issue_valid;
  assign header_allowed = !access_busy && !accept_hold;
  assign fifo_read = fifo_valid && (word_frame ? header_allowed : word_allowed);

  // Header fields
  logic [1:0]  header_kind;
  logic [10:0] header_first;
  logic [10:0] header_count;

  assign header_kind = word_data[23:22];
  assign header_first = word_data[21:11];
  assign header_count = word_data[10:0];

  always_ff @(posedge clk or negedge parse_rst_n) begin
    if (!parse_rst_n) begin
      state <= OUTSIDE;
      preamble <= 1'b0;
      remaining <= 11'd0;
      next_carrier <= 11'd0;
      first_pending <= 1'b0;
      word_count <= 2'd0;
      assembled <= 1'b0;
      impulse <= 1'b0;
      issue_preamble <= 1'b0;
      issue_carrier <= 11'd0;
      issue_first <= 1'b0;
      issue_impulse <= 1'b0;
    end else begin
      if (issue_valid) begin
        assembled <= 1'b0;
      end
      if (fifo_read && word_frame) begin
        word_count <= 2'd0;
        impulse <= 1'b0;
        if (header_kind[1]) begin
          state <= RESERVED;
        end else begin
          state <= SYMBOL;
          preamble <= header_kind[0];
          remaining <= header_count;
          next_carrier <= header_first;
          first_pending <= 1'b1;
        end
      end else if (fifo_read && state == SYMBOL) begin
        if (last_word) begin
          word_count <= 2'd0;
          impulse <= 1'b0;
          assembled <= 1'b1;
          issue_preamble <= preamble;
          issue_carrier <= next_carrier;
          issue_first <= first_pending;
          issue_impulse <= impulse || word_impulse;
          next_carrier <= next_carrier + 11'd1;
          first_pending <= 1'b0;
          remaining <= remaining - 11'd1;
          if (remaining == 11'd0) begin
            state <= OUTSIDE;
          end
        end else begin
          word_count <= word_count + 2'd1;
          impulse <= impulse || word_impulse;
        end
      end
    end
  end

  // Words of the carrier being assembled, then the whole carrier for its issue
  logic [71:0] assembly;

  always_ff @(posedge clk) begin
    if (fifo_read && !word_frame && state == SYMBOL) begin
      if (!last_word) begin
        case (word_count)
          2'd0: assembly[23:0] <= word_data;
          2'd1: assembly[47:24] <= word_data;
          default: assembly[71:48] <= word_data;
        endcase
      end else if (preamble) begin
        issue_record <= {word_data, assembly};
      end else begin
        issue_record[47:0] <= {word_data, assembly[23:0]};
      end
    end
  end

  // Frame errors, dropped words and completed data symbols
  logic symbol_last;
  logic symbol_issued;

  always_ff @(posedge clk or negedge parse_rst_n) begin
    if (!parse_rst_n) begin
      symbol_last <= 1'b0;
    end else if (fifo_read && !word_frame && state == SYMBOL && last_word) begin
      symbol_last <= remaining == 11'd0;
    end
  end

  // A data symbol is done once its last carrier's tone map write has landed, TONEMAP_WINDOW
  // edges after the issue. The delay line moves once per slot and holds one bit per slot.
  localparam int DONE_SLOTS = (TONEMAP_WINDOW + 1) / 2;

  logic [DONE_SLOTS-1:0] done_delay;

  assign symbol_issued = issue_valid && !issue_preamble && symbol_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_delay <= '0;
    end else if (!slot_phase) begin
      done_delay <= {done_delay[DONE_SLOTS-2:0], symbol_issued};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_error <= 1'b0;
      drop_count <= 3'd0;
      symbol_done <= 1'b0;
    end else begin
      frame_error <= 1'b0;
      drop_count <= 3'd0;
      symbol_done <= done_delay[DONE_SLOTS-1] && !slot_phase;
      if (fifo_read && word_frame) begin
        frame_error <= state == SYMBOL || header_kind[1];
        drop_count <= (state == SYMBOL ? {1'b0, word_count} : 3'd0) + {2'd0, header_kind[1]};
      end else if (fifo_read && state != SYMBOL) begin
        frame_error <= state == OUTSIDE;
        drop_count <= 3'd1;
      end
    end
  end

  // Activity windows: an issued carrier keeps its branches clocked for a fixed number of edges
  logic [7:0] chan_count;
  logic [7:0] noise_count;
  logic [7:0] detector_count;
  logic [7:0] copy_count;
  logic [7:0] tonemap_count;
  logic       data_issue;

  assign data_issue = issue_valid && !issue_preamble;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_count <= 8'd0;
      noise_count <= 8'd0;
      detector_count <= 8'd0;
      copy_count <= 8'd0;
      tonemap_count <= 8'd0;
    end else begin
      if (issue_valid) begin
        chan_count <= 8'(CHAN_WINDOW - 1);
      end else if (chan_count != 8'd0) begin
        chan_count <= chan_count - 8'd1;
      end
      if (data_issue) begin
        noise_count <= 8'(NOISE_WINDOW - 1);
        detector_count <= 8'(DETECTOR_WINDOW - 1);
        copy_count <= 8'(COPY_WINDOW - 1);
        tonemap_count <= 8'(TONEMAP_WINDOW - 1);
      end else begin
        if (noise_count != 8'd0) begin
          noise_count <= noise_count - 8'd1;
        end
        if (detector_count != 8'd0) begin
          detector_count <= detector_count - 8'd1;
        end
        if (copy_count != 8'd0) begin
          copy_count <= copy_count - 8'd1;
        end
        if (tonemap_count != 8'd0) begin
          tonemap_count <= tonemap_count - 8'd1;
        end
      end
    end
  end

  assign chan_active = issue_valid || chan_count != 8'd0;
  assign noise_active = data_issue || noise_count != 8'd0;
  assign detector_active = data_issue || detector_count != 8'd0;
  assign copy_active = data_issue || copy_count != 8'd0;
  assign tonemap_active = data_issue || tonemap_count != 8'd0;

  // Idle: no symbol being parsed, no carrier waiting, and every window closed
  logic pipeline_active;
  logic idle;

  assign pipeline_active = chan_active || noise_active || detector_active || copy_active
                        || tonemap_active || packer_busy || done_delay != '0;
  assign idle = state != SYMBOL && !assembled && !pipeline_active;
  assign busy = !idle;

  // Host access decision, one cycle after the request. The tone map takes host accesses on
  // slot phase 0 and estimator writes on phase 1, so its accesses hold no symbol back.
  logic store_requested;
  logic fill_requested;
  logic accept_now;

  assign accept_hold = (store_requested && store_select != STORE_TONEMAP && idle)
                    || (fill_requested && idle);
  assign accept_now = accept_hold || (store_requested && store_select == STORE_TONEMAP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_requested <= 1'b0;
      fill_requested <= 1'b0;
      host_start <= 1'b0;
      fill_start <= 1'b0;
      store_refused <= 1'b0;
      fill_refused <= 1'b0;
      access_busy <= 1'b0;
    end else begin
      store_requested <= store_request;
      fill_requested <= fill_request;
      host_start <= store_requested && accept_now;
      fill_start <= fill_requested && accept_now;
      store_refused <= store_requested && !accept_now;
      fill_refused <= fill_requested && !accept_now;
      if (accept_hold) begin
        access_busy <= 1'b1;
      end else if (store_done || fill_done) begin
        access_busy <= 1'b0;
      end
    end
  end

endmodule

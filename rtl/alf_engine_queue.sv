module alf_engine_queue
  import alf_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic [3:0]    complete,
  input  window_t [3:0] completed,

  output logic          start,
  output window_t       start_window,
  output window_t [7:0] start_copies,
  output logic [2:0]    drops,
  output logic [1:0]    bank_inflight,
  output logic          engine_busy
);

  localparam int DEPTH = 4;
  localparam int MAX_WAIT = 24;
  localparam int SLOT = 8;
  localparam int BUSY_EDGES = 20;

  window_t [DEPTH-1:0] entry;
  window_t             head_entry;
  logic    [1:0]       head;
  logic    [2:0]       count;
  logic    [2:0]       slot_wait;
  logic    [5:0]       backlog;
  logic    [4:0]       busy_count;
  logic    [1:0][3:0]  bank_hold;

  // flags for this edge, registered so that the window load starts from flops
  logic ready;
  logic has_head;
  logic take_head;

  // A window that completes is never alone in a later position: the first completion of
  // a beat is always the window of the column before it.
  logic take_incoming;

  assign take_incoming = ready && !has_head && complete[0];
  assign start = take_head || take_incoming;
  assign start_window = take_head ? head_entry : completed[0];

  // Each window is kept or dropped at the edge that completes it. backlog is the number of edges
  // until the slot after the last kept window, so a window waits backlog edges, and one that would
  // wait more than 24 is dropped. Kept windows start within 24 edges, so at most four are queued.
  logic [3:0] kept;
  logic [5:0] backlog_after;

  always_comb begin
    kept = '0;
    backlog_after = backlog;
    for (int k = 0; k < 4; k++) begin
      if (complete[k] && backlog_after <= 6'(MAX_WAIT)) begin
        kept[k] = 1'b1;
        backlog_after = backlog_after + 6'(SLOT);
      end
    end
  end

  // Kept windows are always written behind the tail. One that starts at once is popped at the
  // same edge, which keeps the write positions off the start decision.
  logic                  pop;
  logic [1:0]            tail;
  logic [2:0]            added;
  logic [DEPTH-1:0]      written;
  logic [DEPTH-1:0][1:0] written_from;

  assign pop = take_incoming || (has_head && take_head);
  assign tail = head + count[1:0];

  always_comb begin
    added = 3'd0;
    written = '0;
    written_from = '0;
    for (int k = 0; k < 4; k++) begin
      if (kept[k]) begin
        written[2'(tail + added[1:0])] = 1'b1;
        written_from[2'(tail + added[1:0])] = 2'(k);
        added = added + 3'd1;
      end
    end
  end

  // slot counter
  logic [2:0] slot_wait_next;
  logic [2:0] count_next;

  always_comb begin
    if (start) begin
      slot_wait_next = 3'(SLOT - 1);
    end else if (slot_wait != 3'd0) begin
      slot_wait_next = slot_wait - 3'd1;
    end else begin
      slot_wait_next = 3'd0;
    end
  end

  assign count_next = count + added - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'd0;
      count <= 3'd0;
      slot_wait <= 3'd0;
      backlog <= 6'd0;
      ready <= 1'b1;
      has_head <= 1'b0;
      take_head <= 1'b0;
    end else begin
      head <= head + {1'b0, pop};
      count <= count_next;
      slot_wait <= slot_wait_next;
      backlog <= backlog_after == 6'd0 ? 6'd0 : backlog_after - 6'd1;
      ready <= slot_wait_next == 3'd0;
      has_head <= count_next != 3'd0;
      take_head <= slot_wait_next == 3'd0 && count_next != 3'd0;
    end
  end

  // The start window's fields select about 5,000 window mux bits. Each group of them takes its
  // window from its own copy of take_head, kept in synthesis, which would otherwise merge the
  // equal flops.
  for (genvar n = 0; n < 8; n++) begin : g_start_copy
    logic head_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_copy <= 1'b0;
      end else begin
        head_copy <= slot_wait_next == 3'd0 && count_next != 3'd0;
      end
    end

    assign start_copies[n] = head_copy ? head_entry : completed[0];
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < DEPTH; n++) begin
      if (written[n]) begin
        entry[n] <= completed[written_from[n]];
      end
    end
  end

  // The entry at the next head is copied at each edge, so that a start from the queue reads its
  // window from flops rather than through the head select.
  logic [1:0] head_next;

  assign head_next = head + {1'b0, pop};

  always_ff @(posedge clk) begin
    if (written[head_next]) begin
      head_entry <= completed[written_from[head_next]];
    end else begin
      head_entry <= entry[head_next];
    end
  end

  // drops and clock enable of the engine
  logic [2:0] completions;

  assign completions = {2'd0, complete[0]} + {2'd0, complete[1]} + {2'd0, complete[2]} + {2'd0, complete[3]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_count <= 5'd0;
      drops <= 3'd0;
    end else begin
      drops <= completions - added;
      if (start) begin
        busy_count <= 5'(BUSY_EDGES);
      end else if (busy_count != 5'd0) begin
        busy_count <= busy_count - 5'd1;
      end
    end
  end

  assign engine_busy = busy_count != 5'd0;

  // coefficient banks still read: waiting windows and the coefficient reads of started ones
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] entry_bank;
  logic [3:0]       completed_bank;
  logic [1:0]       bank_waiting;

  for (genvar n = 0; n < DEPTH; n++) begin : g_entry
    assign occupied[n] = {1'b0, 2'(n) - head} < count;
    assign entry_bank[n] = entry[n].bank;
  end

  for (genvar k = 0; k < 4; k++) begin : g_completed_bank
    assign completed_bank[k] = completed[k].bank;
  end

  assign bank_waiting[0] = |(occupied & ~entry_bank) || |(complete & ~completed_bank);
  assign bank_waiting[1] = |(occupied & entry_bank) || |(complete & completed_bank);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_hold <= '0;
      bank_inflight <= 2'd0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (start && start_window.bank == b[0]) begin
          bank_hold[b] <= 4'd8;
        end else if (bank_hold[b] != 4'd0) begin
          bank_hold[b] <= bank_hold[b] - 4'd1;
        end
        bank_inflight[b] <= bank_waiting[b] || bank_hold[b] != 4'd0;
      end
    end
  end

endmodule

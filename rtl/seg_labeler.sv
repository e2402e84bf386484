// Raster-order labeler of cells, with upper-label translation, links and free labels.
module seg_labeler #(
  // verilator lint_off UNUSEDPARAM
  parameter int LIVE_LABELS = 512   // the resolver sizes the table and the free stack
  // verilator lint_on UNUSEDPARAM
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cell_valid,
  output logic        cell_ready,
  input  logic        cell_page_end,
  input  logic [11:0] cell_x,
  input  logic [11:0] cell_y,
  input  logic        cell_fg,
  input  logic [2:0]  cell_edges,
  input  logic        cell_halftone,
  input  logic        cell_row_last,
  output logic        upd_valid,
  output logic [8:0]  upd_label,
  output logic [11:0] upd_x,
  output logic [11:0] upd_y,
  output logic [2:0]  upd_edges,
  output logic        upd_halftone,
  output logic        overflow_cell,
  output logic        label_page_start,
  output logic        lr_pass_req,
  output logic        lr_pass_page_end,
  output logic [8:0]  lr_free_top,
  output logic [31:0] lr_eq_p0_rdata,
  output logic [31:0] lr_eq_p1_rdata,
  input  logic        rl_eq_p0_enable,
  input  logic        rl_eq_p0_write,
  input  logic [3:0]  rl_eq_p0_mask,
  input  logic [7:0]  rl_eq_p0_addr,
  input  logic [31:0] rl_eq_p0_wdata,
  input  logic        rl_eq_p1_enable,
  input  logic [7:0]  rl_eq_p1_addr,
  input  logic        rl_pass_done,
  input  logic [8:0]  rl_free_top,
  input  logic        rl_merge_read,
  input  logic [7:0]  rl_merge_word,
  output logic [15:0] lr_merge_data
);

  // EQUIVALENCE ENTRY
  localparam int E_LIVE = 9;
  localparam int E_LINKED = 10;
  localparam int E_ACTIVE = 12;
  localparam int E_INCOMPLETE = 13;
  localparam int E_MERGE8 = 14;        // bit 8 of a linked label's merge parent
  localparam int E_ANCHORED = 15;      // a root whose parent field holds its anchor

  // TRANSLATION SLOTS
  localparam int SLOTS = 7;

  // TRANSLATION SLOT STATES
  localparam logic [2:0] S_EMPTY = 3'd0;
  localparam logic [2:0] S_WAIT = 3'd1;
  localparam logic [2:0] S_SEARCH = 3'd2;
  localparam logic [2:0] S_BUSY = 3'd3;
  localparam logic [2:0] S_READY = 3'd4;

  // READ KINDS ON PORT 1
  localparam logic [1:0] R_SLOT = 2'd0;
  localparam logic [1:0] R_STEP = 2'd1;
  localparam logic [1:0] R_FREE = 2'd2;

  // CONTROL STATES
  localparam logic [1:0] ST_IDLE = 2'd0;
  localparam logic [1:0] ST_ROW = 2'd1;
  localparam logic [1:0] ST_END = 2'd2;
  localparam logic [1:0] ST_PASS = 2'd3;

  // What the labeler knows of a root: its label, its active and incomplete flags and its
  // anchor as they stand in the table.
  typedef struct packed {
    logic [8:0] root;
    logic       act;
    logic       inc;
    logic       av;
    logic [8:0] anc;
  } root_t;

  // An upper neighbour: background, overflow or a label with its current root.
  typedef struct packed {
    logic  lab;
    logic  ovf;
    root_t k;
  } item_t;

  // One table write, queued or recently issued, with what it tells about its label.
  typedef struct packed {
    logic        valid;
    logic        low;                  // parent field bits 7:0 only
    logic [8:0]  key;
    logic [15:0] data;
    root_t       know;
  } log_t;

  // The decision's effect on every held item in the same cycle.
  typedef struct packed {
    logic       lab;
    logic       link;
    logic [8:0] base;
    logic [8:0] other;
    logic [8:0] m;
    logic       inc;
    logic       av;
    logic [8:0] anc;
    logic       ovf;
    logic       x1_valid;
    logic [8:0] x1;
    logic       x2_valid;
    logic [8:0] x2;
  } event_t;

  function automatic root_t follow(input root_t it, input event_t ev);
    root_t o;
    o = it;
    // A link joins the run's root and the upper-right root, whichever is smaller, so the
    // match needs no magnitude compare and the new root only steers the data.
    if (ev.lab && (it.root == ev.base || (ev.link && it.root == ev.other))) begin
      o.root = ev.m;
      o.act = 1'b1;
      o.inc = ev.inc;
      o.av = ev.av;
      o.anc = ev.anc;
    end
    if (ev.ovf && ((ev.x1_valid && it.root == ev.x1) || (ev.x2_valid && it.root == ev.x2))) begin
      o.inc = 1'b1;
    end
    return o;
  endfunction

  function automatic item_t refresh(input item_t it, input event_t ev);
    item_t o;
    o = it;
    if (it.lab) begin
      o.k = follow(it.k, ev);
    end
    return o;
  endfunction

  function automatic logic [15:0] entry(input logic [8:0] parent, input logic linked, input logic act,
                                        input logic inc, input logic merge8, input logic anchored);
    logic [15:0] e;
    e = '0;
    e[8:0] = parent;
    e[E_LIVE] = 1'b1;
    e[E_LINKED] = linked;
    e[E_ACTIVE] = act;
    e[E_INCOMPLETE] = inc;
    e[E_MERGE8] = merge8;
    e[E_ANCHORED] = anchored;
    return e;
  endfunction

  // A root's own entry, with its anchor where it has one.
  function automatic logic [15:0] root_entry(input logic [8:0] root, input logic av, input logic [8:0] anc,
                                             input logic act, input logic inc);
    return entry(av ? anc : root, 1'b0, act, inc, 1'b0, av);
  endfunction

  // CLOCK GATE
  logic gclk;
  logic busy_q;

  seg_clock_gate u_gate (
    .clk         (clk),
    .enable      (cell_valid | busy_q),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  // INPUT BUFFER
  logic [30:0] in_data [2];
  logic [1:0]  in_count;
  logic        in_push;
  logic        in_pop;
  logic        head_valid;
  logic        head_page_end;
  logic [11:0] head_x;
  logic [11:0] head_y;
  logic        head_fg;
  logic [2:0]  head_edges;
  logic        head_halftone;
  logic        head_last;
  logic [1:0]  in_count_next;

  assign in_push = cell_valid && cell_ready;
  assign in_count_next = in_count + {1'b0, in_push} - {1'b0, in_pop};
  assign head_valid = in_count != 2'd0;
  assign {head_page_end, head_x, head_y, head_fg, head_edges, head_halftone, head_last} = in_data[0];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      in_count <= '0;
      cell_ready <= 1'b0;
    end else begin
      in_count <= in_count_next;
      cell_ready <= in_count_next != 2'd2;
    end
  end

  always_ff @(posedge gclk) begin
    if (in_pop) begin
      in_data[0] <= in_data[1];
    end
    if (in_push) begin
      if (in_count == 2'd0 || (in_count == 2'd1 && in_pop)) begin
        in_data[0] <= {cell_page_end, cell_x, cell_y, cell_fg, cell_edges, cell_halftone, cell_row_last};
      end else begin
        in_data[1] <= {cell_page_end, cell_x, cell_y, cell_fg, cell_edges, cell_halftone, cell_row_last};
      end
    end
  end

  // CONTROL
  logic [1:0]  state;
  logic        row_first;
  logic [11:0] columns;
  logic [1:0]  prime;
  logic        take;
  logic        row_begin;
  logic        end_ready;
  logic        page_marker;
  logic [8:0]  free_top;

  // TABLE PORTS
  logic        eq0_enable;
  logic        eq0_write;
  logic [3:0]  eq0_mask;
  logic [7:0]  eq0_addr;
  logic [31:0] eq0_wdata;
  logic        eq1_enable;
  logic [7:0]  eq1_addr;
  logic [31:0] eq0_rdata;
  logic [31:0] eq1_rdata;

  // ROW STORE
  logic        upper_valid;
  logic [9:0]  upper_value;
  logic        upper_take;
  logic        rows_idle;
  logic [9:0]  put_value;
  logic [1:0]  row_enable;
  logic [1:0]  row_write;
  logic [3:0]  row_mask [2];
  logic        merge_valid;
  logic [8:0]  merge_label;
  logic [7:0]  merge_parent;
  logic        merge_room;
  logic [8:0]  row_addr [2];
  logic [31:0] row_wdata [2];
  logic [31:0] row_rdata [2];

  seg_labeler_rows u_rows (
    .clk         (gclk),
    .rst_n       (rst_n),
    .row_start   (row_begin),
    .row_first   (row_first),
    .columns     (columns),
    .upper_valid (upper_valid),
    .upper_value (upper_value),
    .upper_take  (upper_take),
    .put_valid   (take),
    .put_value   (put_value),
    .put_last    (head_last),
    .merge_valid (merge_valid),
    .merge_label (merge_label),
    .merge_parent (merge_parent),
    .merge_room  (merge_room),
    .pass_read   (rl_merge_read),
    .pass_word   (rl_merge_word),
    .pass_data   (lr_merge_data),
    .idle        (rows_idle),
    .ram_enable  (row_enable),
    .ram_write   (row_write),
    .ram_mask    (row_mask),
    .ram_addr    (row_addr),
    .ram_wdata   (row_wdata),
    .ram_rdata   (row_rdata)
  );

  // verilator lint_off PINCONNECTEMPTY
  seg_sram_512x32 #(
    .P1_READ (1'b0)
  ) u_row_ram0 (
    .clk       (gclk),
    .rst_n     (rst_n),
    .p0_enable (row_enable[0]),
    .p0_write  (row_write[0]),
    .p0_mask   (row_mask[0]),
    .p0_addr   (row_addr[0]),
    .p0_wdata  (row_wdata[0]),
    .p0_rdata  (row_rdata[0]),
    .p1_enable (1'b0),
    .p1_addr   (9'd0),
    .p1_rdata  ()
  );

  seg_sram_512x32 #(
    .P1_READ (1'b0)
  ) u_row_ram1 (
    .clk       (gclk),
    .rst_n     (rst_n),
    .p0_enable (row_enable[1]),
    .p0_write  (row_write[1]),
    .p0_mask   (row_mask[1]),
    .p0_addr   (row_addr[1]),
    .p0_wdata  (row_wdata[1]),
    .p0_rdata  (row_rdata[1]),
    .p1_enable (1'b0),
    .p1_addr   (9'd0),
    .p1_rdata  ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // The resolver drives the table only between rows, while the labeler leaves it alone.
  seg_sram_256x32 u_eq_ram (
    .clk       (gclk),
    .rst_n     (rst_n),
    .p0_enable (rl_eq_p0_enable | eq0_enable),
    .p0_write  (rl_eq_p0_enable ? rl_eq_p0_write : eq0_write),
    .p0_mask   (rl_eq_p0_enable ? rl_eq_p0_mask : eq0_mask),
    .p0_addr   (rl_eq_p0_enable ? rl_eq_p0_addr : eq0_addr),
    .p0_wdata  (rl_eq_p0_enable ? rl_eq_p0_wdata : eq0_wdata),
    .p0_rdata  (eq0_rdata),
    .p1_enable (rl_eq_p1_enable | eq1_enable),
    .p1_addr   (rl_eq_p1_enable ? rl_eq_p1_addr : eq1_addr),
    .p1_rdata  (eq1_rdata)
  );

  assign lr_eq_p0_rdata = eq0_rdata;
  assign lr_eq_p1_rdata = eq1_rdata;

  // PATH COMPRESSION STATE
  logic        squash_valid;
  logic [2:0]  squash_slot;
  logic [8:0]  squash_label;
  logic [8:0]  squash_parent;
  logic        squash_write;
  logic [8:0]  squash_root;
  logic        squash_go;
  logic [8:0]  found_root;

  // WRITE QUEUE AND RECENT WRITES
  // A read issued in cycle t misses writes issued from t on, so its result is corrected
  // from the queued writes and the two issued last. A cell is taken while a third queue
  // entry is free, so a merge every other cell, two writes each, never stops the cells.
  localparam int QUEUE_DEPTH = 3;
  log_t queue [QUEUE_DEPTH];
  log_t recent [2];
  logic lookup_u_hit;
  root_t lookup_u_item;
  logic lookup_p_hit;
  root_t lookup_p_item;
  logic lookup_g_hit;
  root_t lookup_g_item;

  // FOUND ROOTS
  // The labels that the last searches ended at, each with its root, which follows every
  // decision as a slot's item does. A search that meets one of them ends there, so labels
  // that reach a chain built in the row do not walk it again.
  localparam int MEMO = 4;
  logic  memo_valid [MEMO];
  logic [8:0] memo_label [MEMO];
  root_t memo_item [MEMO];
  logic  memo_u_hit;
  root_t memo_u_item;
  logic  memo_p_hit;
  root_t memo_p_item;
  logic  memo_g_hit;
  root_t memo_g_item;
  logic  check_keep;
  logic  memo_put;
  logic late_hit;
  root_t late_item;
  event_t ev;
  event_t ev_last;

  always_comb begin
    logic [8:0] key;
    logic [15:0] data;
    logic low;
    key = queue[0].valid ? queue[0].key : squash_label;
    data = queue[0].valid ? queue[0].data : entry(squash_root, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
    low = queue[0].valid && queue[0].low;
    eq0_enable = queue[0].valid || squash_go;
    eq0_write = 1'b1;
    eq0_addr = key[8:1];
    eq0_mask = low ? (key[0] ? 4'b0100 : 4'b0001) : (key[0] ? 4'b1100 : 4'b0011);
    eq0_wdata = {data, data};
  end

  // TRANSLATION SLOTS
  logic [2:0]  slot_state [SLOTS];
  item_t       slot_item [SLOTS];
  logic        slot_dup [SLOTS];
  logic [2:0]  slot_count;
  logic [9:0]  prev_upper;
  logic        upper_lab;
  logic        upper_dup;
  logic        upper_read;
  logic        head_ready;
  item_t       head_item;
  logic        slot_pop;
  logic        slot_shift;

  // PORT 1 READS
  logic        read1_valid;
  logic [1:0]  read1_kind;
  logic [2:0]  read1_slot;
  logic [8:0]  read1_label;
  logic        flight_valid;
  logic [1:0]  flight_kind;
  logic [2:0]  flight_slot;
  logic [8:0]  flight_label;
  logic        data_valid;
  logic [1:0]  data_kind;
  logic [2:0]  data_slot;
  logic [8:0]  data_label;
  logic [15:0] data_entry;
  logic [15:0] data_partner;
  logic [8:0]  low_parent;
  logic [8:0]  high_parent;
  logic [8:0]  data_parent;
  logic        data_root;
  logic        pair_step;
  logic [8:0]  pair_parent;
  logic        pair_root;
  logic        check_valid;
  logic [2:0]  check_slot;
  logic        check_ready;
  root_t       check_item;
  logic        check_first;
  logic [8:0]  check_label;
  logic        check_linked;
  logic        check_search;
  logic        check_chase;
  logic        chase_drop;
  logic        flight_known;
  logic        data_known;
  logic        step_want;
  logic        step_go;
  logic        link_want;
  logic        link_go;
  logic        chase_go;
  logic [8:0]  chase_label;
  logic        search_found;
  logic [2:0]  search_slot;
  logic [8:0]  search_root;
  logic        search_go;
  logic        upper_go;
  logic        upper_room;
  logic [8:0]  free_read_label;
  logic        free_want;
  logic        free_active;

  // FREE LABELS
  // The top four labels of the free stack, each one's link fetched before it is needed.
  localparam int FREE_DEPTH = 4;
  logic [8:0]  free_label [FREE_DEPTH];
  logic [FREE_DEPTH-1:0] free_known;
  logic [FREE_DEPTH-1:0] free_zero;
  logic        free_pop;
  logic [8:0]  free_append;
  logic        free_append_valid;

  // DECISION STATE
  item_t       up_left;
  item_t       up_mid;
  item_t       up_right;
  logic        prev_fg;
  logic        run_lab;
  root_t       run;

  // DECISION
  logic        any_lab;
  logic        any_ovf;
  logic        run_start;
  logic        alloc_case;
  logic        free_empty;
  logic        free_short;
  logic        stall_alloc;
  logic        lab_cell;
  logic        ovf_cell;
  logic        alloc;
  root_t       base;
  logic        other_valid;
  logic        differ;
  logic        other_lower;
  root_t       keep;
  // verilator lint_off UNUSEDSIGNAL
  root_t       gone;               // its anchor is the merged set's or replaced
  // verilator lint_on UNUSEDSIGNAL
  logic        new_inc;
  logic        write_keep;
  root_t       x1_item;
  logic        x1_valid;
  logic        x2_valid;
  logic        write_x1;
  logic        write_x2;
  log_t        add [2];
  logic        can_take;
  item_t       right_next;

  // ANCHORS
  // Every label linked in a row points at its set's anchor, a linked label of the set whose
  // parent field holds the root, and the root's parent field holds the anchor. The run's own
  // anchor follows the run's root in a register and is written back when the run ends.
  logic        cur_valid;
  logic [8:0]  cur_anchor;
  logic [8:0]  cur_field;          // its parent field in the table
  logic        old_valid;          // the anchor before the root crossed below 256
  logic [8:0]  old_anchor;
  logic [8:0]  old_target;
  logic        other_anchored;
  logic [8:0]  merged_anchor;
  logic [8:0]  merged_field;
  logic        new_anchor;
  logic        field_cross;
  logic [8:0]  anchor_after;
  logic        release_go;
  logic        anchor_held [2];
  logic [8:0]  anchor_label [2];

  assign anchor_held[0] = cur_valid;
  assign anchor_label[0] = cur_anchor;
  assign anchor_held[1] = old_valid;
  assign anchor_label[1] = old_anchor;

  assign any_lab = up_left.lab | up_mid.lab | up_right.lab;
  assign any_ovf = up_left.ovf | up_mid.ovf | up_right.ovf;
  assign run_start = !prev_fg;
  assign alloc_case = head_fg && run_start && !any_lab;
  assign stall_alloc = alloc_case && free_short;
  assign lab_cell = head_fg && (run_start ? (any_lab || !free_empty) : run_lab);
  assign ovf_cell = head_fg && !lab_cell;
  assign alloc = alloc_case && !free_empty;

  always_comb begin
    // run label before the merge
    if (!run_start) begin
      base = run;
    end else if (up_left.lab) begin
      base = up_left.k;
    end else if (up_mid.lab) begin
      base = up_mid.k;
    end else if (up_right.lab) begin
      base = up_right.k;
    end else begin
      base = '{root: free_label[0], act: 1'b0, inc: 1'b0, av: 1'b0, anc: 9'd0};
    end
    // only two pairs can merge, so both are compared straight from the registers
    other_valid = run_start ? (up_left.lab && !up_mid.lab && up_right.lab) : up_right.lab;
    differ = other_valid && (run_start ? up_left.k.root != up_right.k.root : run.root != up_right.k.root);
    other_lower = run_start ? up_right.k.root < up_left.k.root : up_right.k.root < run.root;

    // the smaller root keeps the run, the larger is linked under it
    keep = (differ && other_lower) ? up_right.k : base;
    gone = (differ && other_lower) ? base : up_right.k;
    new_inc = keep.inc | any_ovf;
    write_keep = alloc || !keep.act || (any_ovf && !keep.inc);

    // overflow run: flag the roots it touches
    x1_valid = up_left.lab || up_mid.lab;
    x1_item = up_left.lab ? up_left.k : up_mid.k;
    x2_valid = up_right.lab && !(x1_valid && x1_item.root == up_right.k.root);
    write_x1 = x1_valid && !x1_item.inc;
    write_x2 = x2_valid && !up_right.k.inc;

    // The upper-right set, once anchored, was met earlier in the row, so the run's own set is
    // met no more and its anchor is dropped. A low-byte write cannot move an anchor's field
    // across 256, so there the old root becomes the anchor.
    other_anchored = up_right.k.av;
    merged_anchor = other_anchored ? up_right.k.anc : base.anc;
    if (other_anchored) begin
      merged_field = up_right.k.root;
    end else if (cur_valid) begin
      merged_field = cur_field;
    end else begin
      merged_field = base.root;
    end
    new_anchor = !other_anchored && !base.av;
    field_cross = !new_anchor && keep.root[8] != merged_field[8];
    anchor_after = (new_anchor || field_cross) ? gone.root : merged_anchor;
  end

  assign can_take = state == ST_ROW
                 && prime == 2'd2
                 && head_valid
                 && !head_page_end
                 && (head_last || head_ready)
                 && !queue[QUEUE_DEPTH - 1].valid
                 && merge_room
                 && !stall_alloc;
  assign take = can_take;

  always_comb begin
    ev = '0;
    ev.lab = take && lab_cell;
    ev.link = differ;
    ev.base = base.root;
    ev.other = up_right.k.root;
    ev.m = keep.root;
    ev.inc = new_inc;
    ev.av = differ || keep.av;
    ev.anc = differ ? anchor_after : keep.anc;
    ev.ovf = take && ovf_cell;
    ev.x1_valid = x1_valid;
    ev.x1 = x1_item.root;
    ev.x2_valid = up_right.lab;
    ev.x2 = up_right.k.root;
  end

  // Table writes made by this cell, the link first.
  always_comb begin
    log_t link_write;
    log_t keep_write;
    log_t x1_write;
    log_t x2_write;
    log_t old_write;
    log_t cur_write;
    root_t keep_know;
    keep_know = '{root: keep.root, act: 1'b1, inc: new_inc, av: ev.av, anc: ev.anc};
    link_write = '0;
    link_write.valid = differ;
    link_write.key = gone.root;
    link_write.data = entry((new_anchor || field_cross) ? keep.root : merged_anchor, 1'b1, gone.act, gone.inc,
                            keep.root[8], 1'b0);
    link_write.know = keep_know;
    keep_write = '0;
    keep_write.valid = write_keep || differ;
    keep_write.key = keep.root;
    keep_write.data = differ ? entry(anchor_after, 1'b0, 1'b1, new_inc, 1'b0, 1'b1)
                             : root_entry(keep.root, keep.av, keep.anc, 1'b1, new_inc);
    keep_write.know = keep_know;
    x1_write = '0;
    x1_write.valid = write_x1;
    x1_write.key = x1_item.root;
    x1_write.data = root_entry(x1_item.root, x1_item.av, x1_item.anc, x1_item.act, 1'b1);
    x1_write.know = '{root: x1_item.root, act: x1_item.act, inc: 1'b1, av: x1_item.av, anc: x1_item.anc};
    x2_write = '0;
    x2_write.valid = write_x2;
    x2_write.key = up_right.k.root;
    x2_write.data = root_entry(up_right.k.root, up_right.k.av, up_right.k.anc, up_right.k.act, 1'b1);
    x2_write.know = '{root: up_right.k.root, act: up_right.k.act, inc: 1'b1, av: up_right.k.av,
                      anc: up_right.k.anc};
    // an anchor's field takes the run's root when the run ends
    old_write = '0;
    old_write.valid = old_valid;
    old_write.low = 1'b1;
    old_write.key = old_anchor;
    old_write.data = {7'd0, old_target};
    old_write.know = run;
    cur_write = '0;
    cur_write.valid = cur_valid && cur_field != run.root;
    cur_write.low = 1'b1;
    cur_write.key = cur_anchor;
    cur_write.data = {7'd0, run.root};
    cur_write.know = run;
    add[0] = '0;
    add[1] = '0;
    if (take && lab_cell) begin
      if (link_write.valid) begin
        add[0] = link_write;
        add[1] = keep_write;
      end else begin
        add[0] = keep_write;
      end
    end else if (take && ovf_cell) begin
      if (x1_write.valid) begin
        add[0] = x1_write;
        add[1] = x2_write;
      end else begin
        add[0] = x2_write;
      end
    end else if (release_go) begin
      if (old_write.valid) begin
        add[0] = old_write;
        add[1] = cur_write;
      end else begin
        add[0] = cur_write;
      end
    end
  end

  assign merge_valid = take && lab_cell && differ;
  assign merge_label = gone.root;
  assign merge_parent = keep.root[7:0];

  // A run ends at a background cell or at the end of its row, where its anchor is written back.
  assign release_go = (cur_valid || old_valid)
                   && ((take && !head_fg) || (state == ST_END && !queue[QUEUE_DEPTH - 1].valid));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      cur_anchor <= '0;
      cur_field <= '0;
      old_valid <= 1'b0;
      old_anchor <= '0;
      old_target <= '0;
    end else if (row_begin || release_go) begin
      cur_valid <= 1'b0;
      old_valid <= 1'b0;
    end else if (take && lab_cell && differ) begin
      cur_valid <= 1'b1;
      cur_anchor <= anchor_after;
      cur_field <= (new_anchor || field_cross) ? keep.root : merged_field;
      if (field_cross) begin
        old_valid <= 1'b1;
        old_anchor <= merged_anchor;
        old_target <= gone.root;
      end else if (other_anchored) begin
        old_valid <= 1'b0;
      end
    end
  end

  always_comb begin
    if (!lab_cell) begin
      put_value = ovf_cell ? 10'h200 : 10'h000;
    end else begin
      put_value = {1'b0, keep.root};
    end
  end

  // LOG LOOKUP
  always_comb begin
    lookup_u_hit = 1'b0;
    lookup_u_item = '0;
    lookup_p_hit = 1'b0;
    lookup_p_item = '0;
    lookup_g_hit = 1'b0;
    lookup_g_item = '0;
    for (int i = 1; i >= 0; i--) begin
      if (recent[i].valid && recent[i].key == data_label) begin
        lookup_u_hit = 1'b1;
        lookup_u_item = recent[i].know;
      end
      if (recent[i].valid && recent[i].key == data_parent) begin
        lookup_p_hit = 1'b1;
        lookup_p_item = recent[i].know;
      end
      if (recent[i].valid && recent[i].key == pair_parent) begin
        lookup_g_hit = 1'b1;
        lookup_g_item = recent[i].know;
      end
    end
    for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
      if (queue[i].valid && queue[i].key == data_label) begin
        lookup_u_hit = 1'b1;
        lookup_u_item = queue[i].know;
      end
      if (queue[i].valid && queue[i].key == data_parent) begin
        lookup_p_hit = 1'b1;
        lookup_p_item = queue[i].know;
      end
      if (queue[i].valid && queue[i].key == pair_parent) begin
        lookup_g_hit = 1'b1;
        lookup_g_item = queue[i].know;
      end
    end
  end

  // Both halves are compared, as for the root test.
  always_comb begin
    logic low_hit;
    logic high_hit;
    root_t low_item;
    root_t high_item;
    memo_u_hit = 1'b0;
    memo_u_item = '0;
    low_hit = 1'b0;
    low_item = '0;
    high_hit = 1'b0;
    high_item = '0;
    for (int i = MEMO - 1; i >= 0; i--) begin
      if (memo_valid[i] && memo_label[i] == data_label) begin
        memo_u_hit = 1'b1;
        memo_u_item = memo_item[i];
      end
      if (memo_valid[i] && memo_label[i] == low_parent) begin
        low_hit = 1'b1;
        low_item = memo_item[i];
      end
      if (memo_valid[i] && memo_label[i] == high_parent) begin
        high_hit = 1'b1;
        high_item = memo_item[i];
      end
    end
    // the run's anchors, whose fields trail the run's root, answer with the run's root
    for (int i = 0; i < 2; i++) begin
      if (anchor_held[i] && anchor_label[i] == data_label) begin
        memo_u_hit = 1'b1;
        memo_u_item = run;
      end
      if (anchor_held[i] && anchor_label[i] == low_parent) begin
        low_hit = 1'b1;
        low_item = run;
      end
      if (anchor_held[i] && anchor_label[i] == high_parent) begin
        high_hit = 1'b1;
        high_item = run;
      end
    end
    memo_p_hit = data_label[0] ? high_hit : low_hit;
    memo_p_item = data_label[0] ? high_item : low_item;
    memo_g_hit = low_hit;
    memo_g_item = low_item;
  end

  // A result checked a cycle after its read also follows that cycle's decision. A label
  // still to be searched is settled only by a link or flag change of its own root, which
  // tells all of the root's flags.
  assign late_hit = ev_last.lab && (check_item.root == ev_last.base
                                    || (ev_last.link && check_item.root == ev_last.other));
  assign late_item = follow(check_item, ev_last);
  assign chase_drop = check_valid && check_chase && (check_ready || late_hit);

  // PORT 1 ARBITRATION
  // The chase from the data stage first, then search steps, free-stack links and new upper
  // labels. A read of the word that port 0 writes in the same cycle waits, since the macro
  // leaves that undefined.
  assign upper_lab = upper_value != 10'd0 && !upper_value[9];
  assign upper_dup = upper_lab && upper_value == prev_upper;
  assign upper_read = upper_lab && !upper_dup;

  // The oldest slot that needs a search step goes first.
  always_comb begin
    search_found = 1'b0;
    search_slot = '0;
    search_root = slot_item[0].k.root;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (slot_state[i] == S_SEARCH) begin
        search_found = 1'b1;
        search_slot = 3'(i);
        search_root = slot_item[i].k.root;
      end
    end
  end

  assign free_active = (flight_valid && flight_kind == R_FREE) || (data_valid && data_kind == R_FREE);

  // the link of the last known free label
  always_comb begin
    free_want = 1'b0;
    free_read_label = free_label[0];
    for (int i = 0; i < FREE_DEPTH - 1; i++) begin
      if (free_known[i] && !free_known[i + 1]) begin
        free_read_label = free_label[i];
        free_want = !free_zero[i];
      end
    end
    free_want = free_want && !free_active && state == ST_ROW;
  end

  // DATA STAGE
  // Where a label's parent is its partner in the word read, the partner's entry gives the
  // next parent as well, so the read covers two steps. Only an odd label can have its
  // partner as parent, so the pair tests read the word's halves in place, and the root test
  // compares both halves before the label picks one. This keeps the chase's select short.
  assign low_parent = eq1_rdata[8:0];
  assign high_parent = eq1_rdata[24:16];
  assign data_entry = data_label[0] ? eq1_rdata[31:16] : eq1_rdata[15:0];
  assign data_partner = eq1_rdata[15:0];
  assign data_parent = data_label[0] ? high_parent : low_parent;
  assign data_root = data_label[0] ? (high_parent == data_label || eq1_rdata[16 + E_ANCHORED])
                                    : (low_parent == data_label || eq1_rdata[E_ANCHORED]);
  assign pair_step = data_label[0] && high_parent == {data_label[8:1], 1'b0};
  assign pair_parent = low_parent;
  assign pair_root = low_parent == {data_label[8:1], 1'b0} || eq1_rdata[E_ANCHORED];

  // CHASE FROM THE DATA STAGE
  // A search step or a free-stack link goes out in the cycle its label arrives, ahead of
  // every other read, so a chain costs two cycles a read. A step that the check stage then
  // settles from the logged writes or the last decision is dropped in flight.
  assign step_want = data_valid && data_kind != R_FREE && state == ST_ROW
                  && !data_known && !data_root && !memo_p_hit
                  && !(pair_step && (pair_root || memo_g_hit));

  // A label already logged or remembered needs no next step. The match is made a cycle
  // early to keep it off the chase's select, and can be out of date. A step issued for
  // nothing is then dropped, and a step not issued is made from S_SEARCH.
  always_comb begin
    flight_known = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      flight_known |= queue[i].valid && queue[i].key == flight_label;
    end
    for (int i = 0; i < 2; i++) begin
      flight_known |= recent[i].valid && recent[i].key == flight_label;
    end
    for (int i = 0; i < MEMO; i++) begin
      flight_known |= memo_valid[i] && memo_label[i] == flight_label;
    end
    for (int i = 0; i < 2; i++) begin
      flight_known |= anchor_held[i] && anchor_label[i] == flight_label;
    end
  end
  assign link_want = data_valid && data_kind == R_FREE && state == ST_ROW
                  && data_parent != 9'd0 && !free_known[FREE_DEPTH - 2];

  always_comb begin
    logic [7:0] word0;
    logic low_clear;
    logic high_clear;
    logic parent_clear;
    logic low_next;
    word0 = queue[0].key[8:1];
    low_clear = !queue[0].valid || word0 != low_parent[8:1];
    high_clear = !queue[0].valid || word0 != high_parent[8:1];
    parent_clear = data_label[0] ? high_clear : low_clear;
    low_next = !data_label[0] || (pair_step && data_kind != R_FREE);
    chase_label = low_next ? low_parent : high_parent;
    step_go = step_want && (low_next ? low_clear : high_clear);
    link_go = link_want && parent_clear;
    chase_go = step_go || link_go;
  end

  // The chase decides only the last stage of the address and enable, and the grants of the
  // other reads, which steer registers alone. Among those, the choice comes from registers,
  // and the word compare only enables the read, so a search step that waits for a write
  // leaves the port idle.
  always_comb begin
    logic [7:0] word0;
    logic search_pick;
    logic free_pick;
    logic upper_pick;
    logic search_ask;
    logic free_ask;
    logic upper_ask;
    word0 = queue[0].key[8:1];
    upper_room = state == ST_ROW && upper_valid && slot_count != 3'(SLOTS);
    search_pick = search_found && state == ST_ROW;
    free_pick = free_want && !search_pick;
    upper_pick = upper_room && upper_read && !search_pick && !free_want;
    search_ask = search_pick && (!queue[0].valid || word0 != search_root[8:1]);
    free_ask = free_pick && (!queue[0].valid || word0 != free_read_label[8:1]);
    upper_ask = upper_pick && (!queue[0].valid || word0 != upper_value[8:1]);
    search_go = search_ask && !chase_go;
    upper_go = upper_ask && !chase_go;
    read1_valid = chase_go || search_ask || free_ask || upper_ask;
    if (chase_go) begin
      read1_kind = link_go ? R_FREE : R_STEP;
      read1_slot = data_slot;
      read1_label = chase_label;
    end else begin
      read1_kind = search_pick ? R_STEP : (free_pick ? R_FREE : R_SLOT);
      read1_slot = search_pick ? search_slot : slot_count;
      read1_label = search_pick ? search_root : (free_pick ? free_read_label : upper_value[8:0]);
    end
  end

  assign eq1_enable = read1_valid;
  assign eq1_addr = read1_label[8:1];
  assign upper_take = upper_room && (!upper_read || upper_go);

  // TRANSLATION SLOTS
  // A queue with its oldest column in slot 0; read tags follow their slot as it moves. A
  // consumed slot leaves the queue a cycle later, so the late pop never steers the shift,
  // and the head is slot 1 in the meantime.
  assign head_ready = slot_state[{2'b00, slot_shift}] == S_READY;
  assign head_item = slot_dup[{2'b00, slot_shift}] ? up_right : slot_item[{2'b00, slot_shift}];
  assign slot_pop = (take && !head_last) || (state == ST_ROW && prime != 2'd2 && head_ready);
  assign right_next = refresh(head_item, ev);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < SLOTS; i++) begin
        slot_state[i] <= S_EMPTY;
        slot_item[i] <= '0;
        slot_dup[i] <= 1'b0;
      end
      slot_count <= '0;
      slot_shift <= 1'b0;
      prev_upper <= '0;
      flight_valid <= 1'b0;
      flight_kind <= '0;
      flight_slot <= '0;
      flight_label <= '0;
      data_valid <= 1'b0;
      data_kind <= '0;
      data_slot <= '0;
      data_label <= '0;
      data_known <= 1'b0;
      check_valid <= 1'b0;
      check_chase <= 1'b0;
      check_slot <= '0;
      check_ready <= 1'b0;
      check_item <= '0;
      ev_last <= '0;
      check_first <= 1'b0;
      check_keep <= 1'b0;
      check_label <= '0;
      check_linked <= 1'b0;
    end else begin
      logic [2:0] state_next [SLOTS + 1];
      item_t item_next [SLOTS + 1];
      logic dup_next [SLOTS + 1];
      for (int i = 0; i < SLOTS; i++) begin
        state_next[i] = slot_state[i];
        item_next[i] = slot_item[i];
        dup_next[i] = slot_dup[i];
      end
      state_next[SLOTS] = S_EMPTY;
      item_next[SLOTS] = '0;
      dup_next[SLOTS] = 1'b0;

      // checked read results
      if (check_valid) begin
        if (check_ready || late_hit) begin
          state_next[check_slot] = S_READY;
        end else begin
          state_next[check_slot] = check_chase ? S_BUSY : S_SEARCH;
        end
        item_next[check_slot].k = late_item;
      end

      if (search_go) begin
        state_next[search_slot] = S_BUSY;
      end

      // Held items follow this cycle's links and flag changes. The event comes out of the
      // run decision, so it is applied before the shift and never to a fresh slot. A slot
      // still searching holds a label on the path to its root, and following a link keeps
      // it on that path.
      for (int i = 0; i < SLOTS; i++) begin
        item_next[i] = refresh(item_next[i], ev);
      end

      // New upper value. The first empty slot takes it in every cycle, and only its state
      // waits for the read grant.
      if (slot_count != 3'(SLOTS)) begin
        dup_next[slot_count] = upper_dup;
        item_next[slot_count] = '{lab: upper_lab, ovf: upper_value[9],
                                  k: '{root: upper_value[8:0], act: 1'b0, inc: 1'b0, av: 1'b0, anc: 9'd0}};
      end
      if (upper_take) begin
        state_next[slot_count] = upper_go ? S_WAIT : S_READY;
        prev_upper <= upper_value;
      end

      for (int i = 0; i < SLOTS; i++) begin
        slot_state[i] <= slot_shift ? state_next[i + 1] : state_next[i];
        slot_item[i] <= slot_shift ? item_next[i + 1] : item_next[i];
        slot_dup[i] <= slot_shift ? dup_next[i + 1] : dup_next[i];
      end
      slot_count <= slot_count + {2'b00, upper_take} - {2'b00, slot_shift};
      slot_shift <= slot_pop;

      // read results, first against every logged write
      ev_last <= ev;
      check_valid <= data_valid && data_kind != R_FREE;
      check_chase <= step_go;
      check_first <= data_kind == R_SLOT;
      check_label <= data_label;
      check_linked <= data_entry[E_LINKED];
      check_slot <= data_slot - {2'b00, slot_shift};
      // a search step's end, or a label that is not its own root, is remembered
      check_keep <= !lookup_u_hit && !memo_u_hit && (data_kind == R_STEP || !data_root);
      if (lookup_u_hit) begin
        check_ready <= 1'b1;
        check_item <= lookup_u_item;
      end else if (memo_u_hit) begin
        check_ready <= 1'b1;
        check_item <= memo_u_item;
      end else if (data_root) begin
        check_ready <= 1'b1;
        check_item <= '{root: data_label, act: data_entry[E_ACTIVE], inc: data_entry[E_INCOMPLETE],
                        av: data_entry[E_ANCHORED], anc: data_entry[8:0]};
      end else if (lookup_p_hit) begin
        check_ready <= 1'b1;
        check_item <= lookup_p_item;
      end else if (memo_p_hit) begin
        check_ready <= 1'b1;
        check_item <= memo_p_item;
      end else if (pair_step && pair_root) begin
        check_ready <= 1'b1;
        check_item <= '{root: data_parent, act: data_partner[E_ACTIVE], inc: data_partner[E_INCOMPLETE],
                        av: data_partner[E_ANCHORED], anc: data_partner[8:0]};
      end else if (pair_step && lookup_g_hit) begin
        check_ready <= 1'b1;
        check_item <= lookup_g_item;
      end else if (pair_step && memo_g_hit) begin
        check_ready <= 1'b1;
        check_item <= memo_g_item;
      end else begin
        check_ready <= 1'b0;
        check_item <= '{root: pair_step ? pair_parent : data_parent, act: 1'b0, inc: 1'b0, av: 1'b0,
                        anc: 9'd0};
      end

      flight_valid <= read1_valid;
      flight_kind <= read1_kind;
      flight_slot <= read1_slot - {2'b00, slot_shift};
      flight_label <= read1_label;
      data_valid <= flight_valid && !chase_drop;
      data_kind <= flight_kind;
      data_slot <= flight_slot - {2'b00, slot_shift};
      data_label <= flight_label;
      data_known <= flight_known;

      if (row_begin) begin
        for (int i = 0; i < SLOTS; i++) begin
          slot_state[i] <= S_EMPTY;
        end
        slot_count <= '0;
        slot_shift <= 1'b0;
        prev_upper <= '0;
      end
    end
  end

  // FOUND ROOTS UPDATE
  assign memo_put = check_valid && check_keep && (check_ready || late_hit);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < MEMO; i++) begin
        memo_valid[i] <= 1'b0;
        memo_label[i] <= '0;
        memo_item[i] <= '0;
      end
    end else if (row_begin) begin
      for (int i = 0; i < MEMO; i++) begin
        memo_valid[i] <= 1'b0;
      end
    end else if (memo_put) begin
      for (int i = 1; i < MEMO; i++) begin
        memo_valid[i] <= memo_valid[i - 1];
        memo_label[i] <= memo_label[i - 1];
        memo_item[i] <= follow(memo_item[i - 1], ev);
      end
      memo_valid[0] <= 1'b1;
      memo_label[0] <= check_label;
      memo_item[0] <= follow(late_item, ev);
    end else begin
      for (int i = 0; i < MEMO; i++) begin
        memo_item[i] <= follow(memo_item[i], ev);
      end
    end
  end

  // PATH COMPRESSION
  // An upper label that needed a search is pointed straight at the root found, once the
  // path was longer than its own parent. Only a label not linked in this row qualifies,
  // because a linked label's parent decides where its record is merged. One label is
  // followed at a time, and the write goes out only on a free cycle of port 0, or never.
  assign check_search = check_valid && !check_ready && !late_hit;
  assign found_root = late_item.root;
  // Every read candidate's word is compared, granted or not, to keep this off the grant, and
  // no write goes out while the data stage can chase.
  assign squash_go = squash_write
                  && state == ST_ROW
                  && !queue[0].valid
                  && !data_valid
                  && search_root[8:1] != squash_label[8:1]
                  && free_read_label[8:1] != squash_label[8:1]
                  && upper_value[8:1] != squash_label[8:1];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      squash_valid <= 1'b0;
      squash_slot <= '0;
      squash_label <= '0;
      squash_parent <= '0;
      squash_write <= 1'b0;
      squash_root <= '0;
    end else if (row_begin) begin
      squash_valid <= 1'b0;
      squash_write <= 1'b0;
    end else begin
      squash_slot <= squash_slot - {2'b00, slot_shift};
      if (squash_go) begin
        squash_write <= 1'b0;
      end
      if (squash_valid && check_valid && check_slot == squash_slot && !check_search) begin
        squash_valid <= 1'b0;
        if (found_root != squash_parent) begin
          squash_write <= 1'b1;
          squash_root <= found_root;
        end
      end else if (!squash_valid && !squash_write && check_search && check_first && !check_linked) begin
        squash_valid <= 1'b1;
        squash_slot <= check_slot - {2'b00, slot_shift};
        squash_label <= check_label;
        squash_parent <= check_item.root;
      end
    end
  end

  // FREE STACK PREFETCH
  assign free_pop = take && alloc;
  assign free_append_valid = data_valid && data_kind == R_FREE;
  assign free_append = data_entry[8:0];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < FREE_DEPTH; i++) begin
        free_label[i] <= '0;
      end
      free_known <= '0;
      free_zero <= '0;
      free_empty <= 1'b1;
      free_short <= 1'b0;
    end else if (row_begin) begin
      free_label[0] <= free_top;
      free_known <= FREE_DEPTH'(1);
      free_zero <= FREE_DEPTH'(free_top == 9'd0);
      free_empty <= free_top == 9'd0;
      free_short <= free_top != 9'd0;
    end else begin
      logic [8:0] label_next [FREE_DEPTH];
      logic [FREE_DEPTH-1:0] known_next;
      logic [FREE_DEPTH-1:0] zero_next;
      logic placed;
      for (int i = 0; i < FREE_DEPTH; i++) begin
        label_next[i] = free_label[i];
      end
      known_next = free_known;
      zero_next = free_zero;
      if (free_pop) begin
        for (int i = 0; i < FREE_DEPTH - 1; i++) begin
          label_next[i] = free_label[i + 1];
        end
        known_next = free_known >> 1;
        zero_next = free_zero >> 1;
      end
      placed = 1'b0;
      for (int i = 0; i < FREE_DEPTH; i++) begin
        if (free_append_valid && !known_next[i] && !placed) begin
          label_next[i] = free_append;
          known_next[i] = 1'b1;
          zero_next[i] = free_append == 9'd0;
          placed = 1'b1;
        end
      end
      for (int i = 0; i < FREE_DEPTH; i++) begin
        free_label[i] <= label_next[i];
      end
      free_known <= known_next;
      free_zero <= zero_next;
      // registered ahead to keep them out of the run decision
      free_empty <= zero_next[0];
      free_short <= !zero_next[0] && !known_next[1];
    end
  end

  // DECISION STATE UPDATE
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      up_left <= '0;
      up_mid <= '0;
      up_right <= '0;
      prev_fg <= 1'b0;
      run_lab <= 1'b0;
      run <= '0;
      prime <= '0;
    end else if (row_begin) begin
      up_right <= '0;
      prev_fg <= 1'b0;
      run_lab <= 1'b0;
      prime <= '0;
    end else if (take || slot_pop) begin
      up_left <= refresh(up_mid, ev);
      up_mid <= refresh(up_right, ev);
      up_right <= slot_pop ? right_next : '0;
      if (!take) begin
        prime <= prime + 2'd1;
      end else begin
        prev_fg <= head_fg && !head_last;
        run_lab <= lab_cell && !head_last;
        if (lab_cell) begin
          run <= '{root: keep.root, act: 1'b1, inc: new_inc, av: ev.av, anc: ev.anc};
        end
      end
    end
  end

  // QUEUE AND RECENT WRITES UPDATE
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue[i] <= '0;
      end
      recent[0] <= '0;
      recent[1] <= '0;
    end else begin
      recent[1] <= recent[0];
      recent[1].know <= follow(recent[0].know, ev);
      recent[0] <= queue[0];
      recent[0].know <= follow(queue[0].know, ev);
      // queue[0] goes out this cycle, and a cell is taken only while the last entry is free
      if (queue[2].valid) begin
        queue[0] <= queue[1];
        queue[0].know <= follow(queue[1].know, ev);
        queue[1] <= queue[2];
        queue[1].know <= follow(queue[2].know, ev);
        queue[2] <= '0;
      end else if (queue[1].valid) begin
        queue[0] <= queue[1];
        queue[0].know <= follow(queue[1].know, ev);
        queue[1] <= add[0];
        queue[2] <= add[1];
      end else begin
        queue[0] <= add[0];
        queue[1] <= add[1];
        queue[2] <= '0;
      end
    end
  end

  // ROW CONTROL
  assign page_marker = state == ST_IDLE && head_valid && head_page_end;
  assign row_begin = state == ST_IDLE && head_valid && !head_page_end;
  assign in_pop = take || page_marker;
  assign end_ready = !queue[0].valid
                  && !queue[1].valid
                  && !queue[2].valid
                  && !cur_valid
                  && !old_valid
                  && rows_idle
                  && !flight_valid
                  && !data_valid
                  && !check_valid;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_PASS;
      row_first <= 1'b1;
      columns <= '0;
      free_top <= '0;
      lr_pass_req <= 1'b0;
      lr_pass_page_end <= 1'b0;
      lr_free_top <= '0;
    end else begin
      lr_pass_req <= 1'b0;
      case (state)
        ST_IDLE: begin
          if (page_marker) begin
            lr_pass_req <= 1'b1;
            lr_pass_page_end <= 1'b1;
            state <= ST_PASS;
          end else if (row_begin) begin
            state <= ST_ROW;
          end
        end
        ST_ROW: begin
          if (take && head_last) begin
            state <= ST_END;
            if (row_first) begin
              columns <= head_x + 12'd1;
            end
          end
        end
        ST_END: begin
          if (end_ready) begin
            lr_pass_req <= 1'b1;
            lr_pass_page_end <= 1'b0;
            lr_free_top <= free_label[0];
            row_first <= 1'b0;
            state <= ST_PASS;
          end
        end
        default: begin
          if (rl_pass_done) begin
            free_top <= rl_free_top;
            if (lr_pass_page_end) begin
              row_first <= 1'b1;
            end
            state <= ST_IDLE;
          end
        end
      endcase
    end
  end

  // OUTPUTS
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
      upd_label <= '0;
      upd_x <= '0;
      upd_y <= '0;
      upd_edges <= '0;
      upd_halftone <= 1'b0;
      overflow_cell <= 1'b0;
      label_page_start <= 1'b0;
      busy_q <= 1'b1;
    end else begin
      upd_valid <= take && lab_cell;
      overflow_cell <= take && ovf_cell;
      label_page_start <= take && row_first && head_x == 12'd0;
      if (take && lab_cell) begin
        upd_label <= keep.root;
        upd_x <= head_x;
        upd_y <= head_y;
        upd_edges <= head_edges;
        upd_halftone <= head_halftone;
      end
      busy_q <= state != ST_IDLE
             || row_begin
             || page_marker
             || in_count_next != 2'd0
             || take;
    end
  end

endmodule

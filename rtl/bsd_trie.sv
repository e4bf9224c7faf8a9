// ----------------------------------------------------------------------------
// bsd_trie.sv -- prefix trie, commit pass and label stream
// ----------------------------------------------------------------------------

module bsd_trie #(
  parameter int BEAM_WIDTH = 8
) (
  input  logic                       clk,
  input  logic                       rst,

  // commands from the frame controller
  input  logic                       command_valid,
  output logic                       command_ready,
  input  logic [2:0]                 command_op,
  input  logic [8:0]                 command_node,
  input  logic [8:0]                 command_parent,
  input  logic [9:0]                 command_label,

  // free node pool
  output logic                       pool_valid,
  output logic [8:0]                 pool_node,
  input  logic                       pool_take,

  // live list seen by the commit pass
  input  logic [BEAM_WIDTH-1:0]      live_valid,
  input  logic [BEAM_WIDTH-1:0][8:0] live_node,
  input  logic [11:0]                frame_count,
  output logic                       commit_done,

  // root, branch walks and pending releases
  output logic [8:0]                 root_node,
  output logic                       root_moved,
  input  logic                       walk_valid,
  input  logic [8:0]                 walk_node,
  output logic                       walk_grant,
  output logic                       walk_result_valid,
  output logic [8:0]                 walk_parent,
  output logic                       quiet,

  // utterance and quiesce
  input  logic                       start,
  output logic                       closing_accepted,
  input  logic                       halt,
  output logic                       idle,

  // label stream
  output logic                       lbl_valid,
  input  logic                       lbl_ready,
  output logic [31:0]                lbl_data,

  // counters
  output logic [31:0]                labels_sent,
  output logic [15:0]                forced_commits,
  output logic [9:0]                 free_nodes,

  // node memories, nodes 0-255 in the first and 256-511 in the second
  output logic [1:0]                 mem_ce,
  output logic                       mem_we,
  output logic [7:0]                 mem_addr,
  output logic [33:0]                mem_wdata,
  input  logic [1:0][33:0]           mem_rdata
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam logic [2:0] OP_INIT    = 3'd0;
  localparam logic [2:0] OP_ALLOC   = 3'd1;
  localparam logic [2:0] OP_INCREF  = 3'd2;
  localparam logic [2:0] OP_RELEASE = 3'd3;
  localparam logic [2:0] OP_COMMIT  = 3'd4;
  localparam logic [2:0] OP_FINISH  = 3'd5;

  localparam int         POOL_DEPTH     = 32;
  localparam int         POOL_BITS      = $clog2(POOL_DEPTH + 1);
  localparam int         POOL_INDEX     = $clog2(POOL_DEPTH);
  localparam int         COMMAND_DEPTH  = 8;
  localparam int         DROP_DEPTH     = 2 * BEAM_WIDTH;
  localparam int         DROP_BITS      = $clog2(DROP_DEPTH + 1);
  localparam int         DROP_INDEX     = $clog2(DROP_DEPTH);
  localparam logic [9:0] NODE_COUNT     = 10'd512;
  localparam logic [4:0] EMIT_LIMIT     = 5'd16;

  // Label bit 0 of a release defers it behind every other command, and of a
  // commit asks for a cut at the command's node before the emission. A cut's
  // drops and the next frame end's releases can both be pending, which needs
  // two beams of deferred entries.
  localparam int         DEFER_BIT      = 0;

  // The children field holds the exclusive OR of the children's numbers.
  typedef struct packed {
    logic [8:0] children;
    logic [5:0] count;
    logic [8:0] parent;
    logic [9:0] label;
  } node_t;

  // Label word as queued: last, present, forced, final, frame, label
  typedef struct packed {
    logic       last;
    logic       present;
    logic       forced;
    logic       final_label;
    logic [11:0] frame;
    logic [9:0] label;
  } word_t;

  typedef enum logic [4:0] {
    S_IDLE,
    S_INIT,
    S_ALLOC_DATA,
    S_ALLOC_WRITE,
    S_INCREF_DATA,
    S_RELEASE_READ,
    S_RELEASE_DATA,
    S_REFILL_DATA,
    S_CUT_ROOT_READ,
    S_CUT_ROOT_DATA,
    S_EMIT_START,
    S_EMIT_NODE,
    S_EMIT_WAIT,
    S_EMIT_PUSH,
    S_COMMIT_DONE,
    S_FINISH_START,
    S_REVERSE_READ,
    S_REVERSE_DATA,
    S_DOWN_READ,
    S_DOWN_DATA,
    S_CLOSE
  } state_t;

  // --------------------------------------------------------------------------
  // Command queue
  // --------------------------------------------------------------------------

  localparam int COMMAND_BITS = 3 + 9 + 9 + 10;

  logic [COMMAND_DEPTH-1:0][COMMAND_BITS-1:0] command_entry;
  logic [$clog2(COMMAND_DEPTH)-1:0]           command_head;
  logic [$clog2(COMMAND_DEPTH)-1:0]           command_tail;
  logic [$clog2(COMMAND_DEPTH+1)-1:0]         command_count;
  logic                                       command_pending;
  logic                                       command_pop;
  logic [2:0]                                 head_op;
  logic [8:0]                                 head_node;
  logic [8:0]                                 head_parent;
  logic [9:0]                                 head_label;

  assign command_ready   = (command_count != ($bits(command_count))'(COMMAND_DEPTH));
  assign command_pending = (command_count != '0);
  assign {head_op, head_node, head_parent, head_label} = command_entry[command_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      command_head  <= '0;
      command_tail  <= '0;
      command_count <= '0;
    end else begin
      if (command_valid && command_ready) begin
        command_tail <= command_tail + 1'b1;
      end
      if (command_pop) begin
        command_head <= command_head + 1'b1;
      end
      command_count <= command_count + ($bits(command_count))'(command_valid && command_ready)
                                     - ($bits(command_count))'(command_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid && command_ready) begin
      command_entry[command_tail] <= {command_op, command_node, command_parent, command_label};
    end
  end

  // --------------------------------------------------------------------------
  // Engine registers
  // --------------------------------------------------------------------------

  state_t                       state;
  state_t                       return_state;
  logic [8:0]                   root;
  logic [8:0]                   op_node;
  logic [8:0]                   op_parent;
  logic [9:0]                   op_label;

  logic [8:0]                   release_child;
  logic                         release_linked;
  logic                         release_drop;
  logic [8:0]                   cut_root;
  logic                         cut_active;
  logic [8:0]                   emit_node;
  logic [4:0]                   emit_count;
  logic [8:0]                   reverse_previous;
  logic [8:0]                   down_node;

  logic                         read_bank;
  node_t                        read_word;

  logic [9:0]                   high_water;
  logic [8:0]                   free_head;
  logic [9:0]                   free_length;
  logic [9:0]                   in_use;

  logic [POOL_DEPTH-1:0][8:0]   pool;
  logic [POOL_BITS-1:0]         pool_count;

  // Read data comes from the macro read in the previous cycle.
  assign read_word = node_t'(mem_rdata[read_bank]);
  assign root_node = root;

  // --------------------------------------------------------------------------
  // Releases of dropped hypotheses
  // --------------------------------------------------------------------------

  // Deferred releases run only in cycles without another command or walk. A
  // cascade that yields keeps its place as a release of the next node up,
  // from the child just freed.
  logic [DROP_DEPTH-1:0][8:0] drop_entry;
  logic [DROP_BITS-1:0]       drop_count;
  logic                       drop_push;
  logic                       drop_pop;
  logic                       resume_valid;
  logic [8:0]                 resume_node;
  logic [8:0]                 resume_child;
  logic                       resume_take;
  logic                       resume_save;

  always_ff @(posedge clk) begin
    if (drop_push) begin
      drop_entry[DROP_INDEX'(drop_count)] <= head_node;
    end else if (drop_pop) begin
      for (int entry = 0; entry < DROP_DEPTH - 1; entry++) begin
        drop_entry[entry] <= drop_entry[entry + 1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Live list seen by the emission
  // --------------------------------------------------------------------------

  logic emit_live;

  always_comb begin
    emit_live = 1'b0;
    for (int slot = 0; slot < BEAM_WIDTH; slot++) begin
      if (live_valid[slot] && (live_node[slot] == emit_node)) begin
        emit_live = 1'b1;
      end
    end
  end

  // The emission stops at a node that a hypothesis holds, at a node with more
  // than one child, and after 16 labels. Every reference is then a child or a
  // live hypothesis, so a count of one without a hypothesis means one child.
  logic emit_stop;

  assign emit_stop = emit_live || (read_word.count != 6'd1)
                  || ((state == S_EMIT_PUSH) && (emit_count == EMIT_LIMIT - 5'd1));

  // --------------------------------------------------------------------------
  // Label queue
  // --------------------------------------------------------------------------

  logic  queue_push;
  word_t queue_word;
  logic  queue_full;
  logic  queue_valid;
  word_t queue_head;

  bsd_label_queue #(
    .DEPTH (16),
    .WIDTH ($bits(word_t))
  ) u_label_queue (
    .clk         (clk),
    .rst         (rst),
    .push        (queue_push),
    .push_word   (queue_word),
    .full        (queue_full),
    .out_valid   (queue_valid),
    .out_ready   (lbl_ready),
    .out_word    (queue_head)
  );

  assign lbl_valid = queue_valid;
  assign lbl_data  = {queue_head.last, queue_head.present, queue_head.forced,
                      queue_head.final_label, queue_head.frame, 6'd0, queue_head.label};

  // --------------------------------------------------------------------------
  // Engine control
  // --------------------------------------------------------------------------

  logic       access;
  logic       access_write;
  logic [8:0] access_node;
  node_t      access_word;
  logic       free_request;
  logic [8:0] free_target;
  logic       free_to_pool;
  logic       refill_push;
  logic       start_command;
  logic       refill_possible;
  logic       refill_urgent;
  logic       background;
  logic       release_last;
  logic       release_yield;

  assign refill_possible = (high_water == NODE_COUNT) && (free_length != '0)
                        && (pool_count < POOL_BITS'(POOL_DEPTH));
  assign refill_urgent   = refill_possible && (pool_count < POOL_BITS'(POOL_DEPTH / 2));
  assign start_command   = (state == S_IDLE) && !halt && command_pending && !refill_urgent;
  assign command_pop     = start_command;
  assign background      = (state == S_IDLE) && !halt && !command_pending && !refill_urgent;
  assign walk_grant      = background && walk_valid;
  assign resume_take     = background && !walk_valid && resume_valid;
  assign drop_pop        = background && !walk_valid && !resume_valid && (drop_count != '0);
  assign drop_push       = start_command && (head_op == OP_RELEASE) && head_label[DEFER_BIT];

  // A freed node goes to the pool while it has room, and otherwise becomes
  // the head of the free list held in the node memory.
  assign free_to_pool = (pool_count < POOL_BITS'(POOL_DEPTH));

  // An old root points to itself, so a cascade that frees it stops there.
  assign release_last  = (read_word.count <= 6'd1) && (op_node != root);
  assign release_yield = release_drop && (command_pending || walk_valid);

  always_comb begin
    access       = 1'b0;
    access_write = 1'b0;
    access_node  = op_node;
    access_word  = '0;
    free_request = 1'b0;
    free_target  = op_node;
    refill_push  = 1'b0;
    queue_push   = 1'b0;
    queue_word   = '0;

    if (!halt) begin
      case (state)
        // A command's first read is issued as it is taken from the queue.
        S_IDLE: begin
          if (start_command) begin
            if (head_op == OP_ALLOC) begin
              access      = 1'b1;
              access_node = head_parent;
            end else if ((head_op == OP_INCREF)
                         || ((head_op == OP_RELEASE) && !head_label[DEFER_BIT])) begin
              access      = 1'b1;
              access_node = head_node;
            end
          end else if (refill_urgent) begin
            access      = 1'b1;
            access_node = free_head;
          end else if (walk_grant) begin
            access      = 1'b1;
            access_node = walk_node;
          end else if (resume_take) begin
            access      = 1'b1;
            access_node = resume_node;
          end else if (drop_pop) begin
            access      = 1'b1;
            access_node = drop_entry[0];
          end else if (refill_possible) begin
            access      = 1'b1;
            access_node = free_head;
          end
        end

        S_INIT: begin
          access       = 1'b1;
          access_write = 1'b1;
          access_word  = '{children: 9'd0, count: 6'd1, parent: 9'd0, label: 10'd0};
        end

        S_ALLOC_DATA: begin
          access       = 1'b1;
          access_write = 1'b1;
          access_node  = op_parent;
          access_word  = read_word;
          access_word.count    = read_word.count + 6'd1;
          access_word.children = read_word.children ^ op_node;
        end

        S_ALLOC_WRITE: begin
          access       = 1'b1;
          access_write = 1'b1;
          access_word  = '{children: 9'd0, count: 6'd1, parent: op_parent, label: op_label};
        end

        S_RELEASE_READ, S_REVERSE_READ: begin
          access = 1'b1;
        end

        S_CUT_ROOT_READ: begin
          access      = 1'b1;
          access_node = cut_root;
        end

        S_INCREF_DATA: begin
          access       = 1'b1;
          access_write = 1'b1;
          access_word  = read_word;
          access_word.count = read_word.count + 6'd1;
        end

        // A node freed into the pool needs no write, so its parent is read in
        // the same cycle and a cascade climbs one node a cycle.
        S_RELEASE_DATA: begin
          if (release_last) begin
            free_request = 1'b1;
            if ((read_word.parent != op_node) && !release_yield) begin
              access      = 1'b1;
              access_node = read_word.parent;
            end
          end else begin
            access       = 1'b1;
            access_write = 1'b1;
            access_word  = read_word;
            access_word.count = read_word.count - 6'd1;
            if (release_linked) begin
              access_word.children = read_word.children ^ release_child;
            end
          end
        end

        S_REFILL_DATA: begin
          refill_push = 1'b1;
        end

        // After its forced label the cut unlinks x from the old root, which
        // then points to itself.
        S_CUT_ROOT_DATA: begin
          if (read_word.count <= 6'd1) begin
            free_request = 1'b1;
            free_target  = cut_root;
          end else begin
            access       = 1'b1;
            access_write = 1'b1;
            access_node  = cut_root;
            access_word  = read_word;
            access_word.count    = read_word.count - 6'd1;
            access_word.parent   = cut_root;
            access_word.children = read_word.children ^ op_node;
          end
        end

        S_EMIT_START: begin
          access      = 1'b1;
          access_node = root;
        end

        S_EMIT_NODE: begin
          if (!emit_stop) begin
            free_request = 1'b1;
            free_target  = emit_node;
          end
        end

        S_EMIT_WAIT: begin
          if (!queue_full) begin
            access      = 1'b1;
            access_node = emit_node;
          end
        end

        // The queue only drains between the wait and the push.
        S_EMIT_PUSH: begin
          queue_push = 1'b1;
          queue_word = '{last: 1'b0, present: 1'b1, forced: cut_active, final_label: 1'b0,
                         frame: frame_count, label: read_word.label};
          if (!cut_active && !emit_stop) begin
            free_request = 1'b1;
            free_target  = emit_node;
          end
        end

        S_REVERSE_DATA: begin
          access       = 1'b1;
          access_write = 1'b1;
          access_word  = read_word;
          access_word.parent = reverse_previous;
        end

        S_DOWN_READ: begin
          if (!queue_full) begin
            access      = 1'b1;
            access_node = down_node;
          end
        end

        S_DOWN_DATA: begin
          queue_push = 1'b1;
          queue_word = '{last: 1'b0, present: 1'b1, forced: 1'b0, final_label: 1'b1,
                         frame: frame_count, label: read_word.label};
        end

        S_CLOSE: begin
          if (!queue_full) begin
            queue_push = 1'b1;
            queue_word = '{last: 1'b1, present: 1'b0, forced: 1'b0, final_label: 1'b0,
                           frame: frame_count, label: 10'd0};
          end
        end

        default: begin
        end
      endcase

      // A free that finds the pool full links the node into the free list,
      // which takes the memory port in that cycle.
      if (free_request && !free_to_pool) begin
        access       = 1'b1;
        access_write = 1'b1;
        access_node  = free_target;
        access_word  = '{children: 9'd0, count: 6'd0, parent: free_head, label: 10'd0};
      end
    end
  end

  assign mem_ce    = {access && access_node[8], access && !access_node[8]};
  assign mem_we    = access_write;
  assign mem_addr  = access_node[7:0];
  assign mem_wdata = access_word;

  // --------------------------------------------------------------------------
  // Free node pool and high-water mark
  // --------------------------------------------------------------------------

  logic       pool_push;
  logic [8:0] pool_push_node;
  logic       water_push;
  logic       close_reset;

  assign close_reset    = (state == S_CLOSE) && !halt && !queue_full;
  // The high-water mark fills the pool only halfway, which leaves room for
  // freed nodes so that a release cascade seldom writes the free list.
  assign water_push     = !halt && !close_reset && (high_water != NODE_COUNT)
                       && (pool_count < POOL_BITS'(POOL_DEPTH / 2)) && !(free_request && free_to_pool)
                       && !refill_push;
  assign pool_push      = (free_request && free_to_pool) || refill_push || water_push;
  assign pool_push_node = (free_request && free_to_pool) ? free_target
                        : refill_push                     ? free_head
                        :                                   high_water[8:0];

  assign pool_valid = (pool_count != '0);
  assign pool_node  = pool[POOL_INDEX'(pool_count - POOL_BITS'(1))];

  always_ff @(posedge clk) begin
    if (rst || close_reset) begin
      pool_count <= '0;
    end else begin
      pool_count <= pool_count + POOL_BITS'(pool_push) - POOL_BITS'(pool_take);
    end
  end

  // A push and a take in the same cycle replace the top entry.
  always_ff @(posedge clk) begin
    if (pool_push && pool_take) begin
      pool[POOL_INDEX'(pool_count - POOL_BITS'(1))] <= pool_push_node;
    end else if (pool_push) begin
      pool[POOL_INDEX'(pool_count)] <= pool_push_node;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || close_reset) begin
      high_water <= 10'd0;
      in_use     <= 10'd0;
    end else begin
      if (water_push) begin
        high_water <= high_water + 10'd1;
      end
      in_use <= in_use + 10'(pool_take) - 10'(free_request && !halt);
    end
  end

  assign free_nodes = NODE_COUNT - in_use;

  always_ff @(posedge clk) begin
    if (rst || close_reset) begin
      free_head   <= 9'd0;
      free_length <= 10'd0;
    end else if (free_request && !free_to_pool) begin
      free_head   <= free_target;
      free_length <= free_length + 10'd1;
    end else if (refill_push) begin
      free_head   <= read_word.parent;
      free_length <= free_length - 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || close_reset) begin
      drop_count   <= '0;
      resume_valid <= 1'b0;
    end else begin
      drop_count <= drop_count + DROP_BITS'(drop_push) - DROP_BITS'(drop_pop);
      if (resume_take) begin
        resume_valid <= 1'b0;
      end else if (resume_save) begin
        resume_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (resume_save) begin
      resume_node  <= read_word.parent;
      resume_child <= op_node;
    end
  end

  assign resume_save = (state == S_RELEASE_DATA) && !halt && release_last
                    && (read_word.parent != op_node) && release_yield;
  assign quiet       = (state == S_IDLE) && !command_pending && (drop_count == '0) && !resume_valid;

  // --------------------------------------------------------------------------
  // Engine sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      state             <= S_IDLE;
      return_state      <= S_IDLE;
      root              <= 9'd0;
      commit_done       <= 1'b0;
      root_moved        <= 1'b0;
      walk_result_valid <= 1'b0;
      read_bank         <= 1'b0;
      cut_active        <= 1'b0;
    end else begin
      commit_done       <= 1'b0;
      root_moved        <= 1'b0;
      walk_result_valid <= walk_grant;
      if (access && !access_write) begin
        read_bank <= access_node[8];
      end

      if (!halt) begin
        case (state)
          S_IDLE: begin
            if (start_command) begin
              op_node        <= head_node;
              op_parent      <= head_parent;
              op_label       <= head_label;
              release_linked <= 1'b0;
              release_drop   <= 1'b0;
              case (head_op)
                OP_INIT:    state <= S_INIT;
                OP_ALLOC:   state <= S_ALLOC_DATA;
                OP_INCREF:  state <= S_INCREF_DATA;
                OP_RELEASE: begin
                  state        <= head_label[DEFER_BIT] ? S_IDLE : S_RELEASE_DATA;
                  return_state <= S_IDLE;
                end
                OP_COMMIT: begin
                  cut_root   <= root;
                  cut_active <= head_label[DEFER_BIT];
                  emit_node  <= head_label[DEFER_BIT] ? head_node : root;
                  emit_count <= 5'd0;
                  state      <= head_label[DEFER_BIT] ? S_EMIT_WAIT : S_EMIT_START;
                end
                OP_FINISH:  state <= S_FINISH_START;
                default:    state <= S_IDLE;
              endcase
            end else if (refill_urgent) begin
              state <= S_REFILL_DATA;
            end else if (walk_grant) begin
              state <= S_IDLE;
            end else if (resume_take) begin
              op_node        <= resume_node;
              release_child  <= resume_child;
              release_linked <= 1'b1;
              release_drop   <= 1'b1;
              return_state   <= S_IDLE;
              state          <= S_RELEASE_DATA;
            end else if (drop_pop) begin
              op_node        <= drop_entry[0];
              release_linked <= 1'b0;
              release_drop   <= 1'b1;
              return_state   <= S_IDLE;
              state          <= S_RELEASE_DATA;
            end else if (refill_possible) begin
              state <= S_REFILL_DATA;
            end
          end

          S_REFILL_DATA: begin
            state <= S_IDLE;
          end

          S_INIT: begin
            root  <= op_node;
            state <= S_IDLE;
          end

          S_ALLOC_DATA: begin
            state <= S_ALLOC_WRITE;
          end

          S_ALLOC_WRITE: begin
            state <= S_IDLE;
          end

          S_INCREF_DATA: begin
            state <= S_IDLE;
          end

          S_RELEASE_READ: begin
            state <= S_RELEASE_DATA;
          end

          S_RELEASE_DATA: begin
            if (release_last && (read_word.parent != op_node) && !release_yield) begin
              release_child  <= op_node;
              release_linked <= 1'b1;
              op_node        <= read_word.parent;
              state          <= free_to_pool ? S_RELEASE_DATA : S_RELEASE_READ;
            end else begin
              state <= return_state;
            end
          end

          // ------------------------------------------------------------------
          // Forced commit: x becomes the root
          // ------------------------------------------------------------------

          // The cut's label goes through the emission's wait and push.
          S_CUT_ROOT_READ: begin
            state <= S_CUT_ROOT_DATA;
          end

          S_CUT_ROOT_DATA: begin
            cut_active <= 1'b0;
            emit_node  <= root;
            emit_count <= 5'd0;
            state      <= S_EMIT_START;
          end

          // ------------------------------------------------------------------
          // Emission down the single-child nodes from the root
          // ------------------------------------------------------------------

          S_EMIT_START: begin
            state <= S_EMIT_NODE;
          end

          S_EMIT_NODE, S_EMIT_PUSH: begin
            if (cut_active) begin
              state <= S_CUT_ROOT_READ;
            end else if (emit_stop) begin
              state <= S_COMMIT_DONE;
            end else begin
              emit_node <= read_word.children;
              state     <= S_EMIT_WAIT;
            end
          end

          S_EMIT_WAIT: begin
            if (!queue_full) begin
              state <= S_EMIT_PUSH;
            end
          end

          S_COMMIT_DONE: begin
            commit_done <= 1'b1;
            state       <= S_IDLE;
          end

          // ------------------------------------------------------------------
          // End of the utterance
          // ------------------------------------------------------------------

          // The best path is walked up once while each node's parent field is
          // turned into a pointer to its child, and then walked down to emit
          // its labels in order. The trie is cleared afterwards, so the
          // rewritten fields are never read as parents again.
          S_FINISH_START: begin
            op_node          <= live_node[0];
            reverse_previous <= 9'd0;
            state            <= (live_node[0] == root) ? S_CLOSE : S_REVERSE_READ;
          end

          S_REVERSE_READ: begin
            state <= S_REVERSE_DATA;
          end

          S_REVERSE_DATA: begin
            reverse_previous <= op_node;
            if (read_word.parent == root) begin
              down_node <= op_node;
              state     <= S_DOWN_READ;
            end else begin
              op_node <= read_word.parent;
              state   <= S_REVERSE_READ;
            end
          end

          S_DOWN_READ: begin
            if (!queue_full) begin
              state <= S_DOWN_DATA;
            end
          end

          S_DOWN_DATA: begin
            if (down_node == live_node[0]) begin
              state <= S_CLOSE;
            end else begin
              down_node <= read_word.parent;
              state     <= S_DOWN_READ;
            end
          end

          S_CLOSE: begin
            if (!queue_full) begin
              state <= S_IDLE;
            end
          end

          default: begin
            state <= S_IDLE;
          end
        endcase

        // The emitted node becomes the root as its label is queued.
        if (state == S_EMIT_PUSH) begin
          root       <= emit_node;
          emit_count <= emit_count + 5'd1;
          root_moved <= 1'b1;
        end
      end
    end
  end

  // The parent read of a cascade and the walk both return the parent field.
  assign walk_parent = read_word.parent;

  // Under halt the engine issues no access and pushes no word, and nothing
  // it holds is used again before the next reset.
  assign idle = halt;

  always_ff @(posedge clk) begin
    if (!rst && !halt) begin
      drop_room: assert (!drop_push || (drop_count != DROP_BITS'(DROP_DEPTH)));
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // The accept is registered, and the count is kept as two halves so that
  // no carry runs through all 32 bits in one cycle. The closing beat is
  // reported in the cycle that counts it, so DONE and LABELS_SENT agree.
  logic word_accepted;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      word_accepted    <= 1'b0;
      closing_accepted <= 1'b0;
      labels_sent      <= 32'd0;
    end else begin
      word_accepted    <= lbl_valid && lbl_ready;
      closing_accepted <= lbl_valid && lbl_ready && queue_head.last;
      if (word_accepted) begin
        labels_sent[15:0] <= labels_sent[15:0] + 16'd1;
        if (labels_sent[15:0] == 16'hffff) begin
          labels_sent[31:16] <= labels_sent[31:16] + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      forced_commits <= 16'd0;
    end else if ((state == S_EMIT_PUSH) && cut_active && !halt && (forced_commits != 16'hffff)) begin
      forced_commits <= forced_commits + 16'd1;
    end
  end

endmodule

// Type walker: walks the type tree depth first and issues the lanes' jobs in groups.
module dtfe_walker
  import dtfe_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         commit_start,
  input  logic [9:0]   commit_entries,
  input  logic [1:0]   commit_status,
  output logic         nb_read,
  output logic [8:0]   nb_read_entry,
  input  logic [255:0] nb_read_data,
  output group_t       group_out,
  output lane_job_t    jobs [LANES],
  input  logic         group_ready,
  input  logic         abort
);

  localparam logic [1:0] CONTIGUOUS = 2'(KIND_CONTIGUOUS);
  localparam logic [1:0] VECTOR = 2'(KIND_VECTOR);
  localparam logic [1:0] INDEXED = 2'(KIND_INDEXED);
  localparam logic [1:0] STRUCT = 2'(KIND_STRUCT);

  localparam logic [1:0] PRODUCT_STRIDE = 2'd0;
  localparam logic [1:0] PRODUCT_STEP = 2'd1;
  localparam logic [1:0] PRODUCT_ELEMENT = 2'd2;

  // FRAME
  typedef struct packed {
    logic [1:0]  kind;
    logic        leaf;            // the child is dense, so the frame issues jobs
    logic        per_block;
    logic        productive;      // a job of non-zero length was issued under this frame
    logic        ready;           // indexed element or struct member set up
    logic        member_dense;
    logic [8:0]  node;
    logic [8:0]  child;
    logic [8:0]  list;
    logic [23:0] index;           // element or member being walked
    logic [23:0] count;           // the node's count, kept to set up the next instance at a pop
    logic [23:0] count_left;      // instances, blocks, elements or members still to walk
    logic [23:0] block_left;      // child instances left in the block, element or member
    logic [23:0] block_length;
    logic [23:0] extent;          // child extent, bytes
    logic [49:0] aux;             // vector: byte stride or step between blocks; else frame base
    logic [47:0] child_base;
    logic        child_base_bad;  // the child base left the signed 48-bit range
  } frame_t;

  localparam int FRAME_BITS = $bits(frame_t);

  // STRUCT MEMBER, AS DECODED
  typedef struct packed {
    logic        bad;             // a spare bit is set
    logic [8:0]  child;
    logic [23:0] block_length;
    logic [31:0] displacement;
  } member_info_t;

  // LIST READ TAG
  // Lane selects are worked out when the read is issued, so the read data meets only muxes.
  typedef struct packed {
    logic               list;
    logic               use_carry;
    logic [LANES-1:0]   fill;         // lanes written from this read
    logic [LANES-1:0]   group;        // lanes of the group up to the last written
    logic [4*LANES-1:0] position;     // element of the window for each lane
    logic               group_done;
    logic               last;
    logic [1:0]         carry_select;
    logic               beyond;       // an element lies at or past the entry count
  } read_tag_t;

  typedef enum logic [3:0] {
    IDLE,
    BUILD_NODE,
    BUILD_CHILD,
    BUILD_PRODUCT,
    ROOT_PUSH,
    WALK,
    MEMBER_ENTRY,
    MEMBER_CHILD,
    ELEMENT_ENTRY,
    ELEMENT_PRODUCT,
    FINISH
  } state_t;

  typedef enum logic [2:0] {
    EMIT_NONE,
    EMIT_VECTOR,
    EMIT_LIST,
    EMIT_SINGLE,
    EMIT_ROOT,
    EMIT_FINISH
  } emit_t;

  // A value of the given width lies in the signed 48-bit range when bits width-1 to 47 agree.
  function automatic logic fits48(input logic [57:0] value, input int width);
    logic ones;
    logic zeros;
    ones = 1'b1;
    zeros = 1'b1;
    for (int b = 47; b < 58; b++) begin
      if (b < width) begin
        ones = ones & value[b];
        zeros = zeros & ~value[b];
      end
    end
    return ones | zeros;
  endfunction

  // COMMIT STATE
  state_t      state;
  logic [9:0]  entries;
  logic [1:0]  status;
  logic [STEP_LIMIT_LOG2-1:0] steps;
  logic        start;
  logic        out_free;

  assign start = (state == IDLE) & commit_start;
  assign out_free = ~(group_out.valid | group_out.finish) | group_ready;

  // READ QUEUE
  logic                     read_pending;
  read_tag_t                read_pending_tag;
  read_tag_t                issue_tag;
  logic [255:0]             head_data;
  logic                     head_valid;
  logic [255+$bits(read_tag_t):0] stored;
  logic                     stored_valid;
  logic [255:0]             list_data;
  read_tag_t                list_tag;
  logic [1:0]               queue_count;
  logic                     queue_clear;
  logic                     consume;
  logic                     credit;

  assign queue_clear = (state == IDLE) | (state == FINISH);
  assign credit = ({1'b0, queue_count} + {2'b0, read_pending}) <= 3'd2;

  dtfe_walker_queue #(
    .WIDTH      (256 + $bits(read_tag_t)),
    .HEAD_WIDTH (256)
  ) u_queue (
    .clk          (clk),
    .reset        (reset),
    .clear        (queue_clear),
    .push         (read_pending),
    .push_data    ({read_pending_tag, nb_read_data}),
    .pop          (consume),
    .head         (head_data),
    .head_valid   (head_valid),
    .stored       (stored),
    .stored_valid (stored_valid),
    .count        (queue_count)
  );

  // List reads are taken from the registered head alone, so the macro output reaches only the
  // node, member and element logic.
  assign list_data = stored[255:0];
  assign list_tag = read_tag_t'(stored[255+$bits(read_tag_t):256]);

  node_t   head_node;
  logic    head_node_bad;

  assign head_node = node_t'(head_data[127:0]);
  assign head_node_bad = head_node.kind[2]
                       | head_node.spare
                       | (head_node.per_block & (head_node.kind != KIND_INDEXED));

  function automatic member_info_t decode_member(input logic [127:0] entry);
    member_t raw;
    raw = member_t'(entry);
    decode_member.bad = (|raw.spare) | (|raw.spare_low);
    decode_member.child = raw.child;
    decode_member.block_length = raw.block_length;
    decode_member.displacement = raw.displacement;
  endfunction

  // MEMBER PAIR
  // Both entries of a member read are kept, so the member after it, and every member of a
  // struct of two walked again, needs no read.
  logic         pair_valid;
  logic [8:0]   pair_entry;
  member_info_t pair [2];
  logic [1:0]   member_source;    // bit 0: the low entry of the pair, bit 1: the high one
  logic [1:0]   request_source;
  member_info_t member;
  logic         member_valid;

  // CHILD OF THE LAST MEMBER READ
  logic         member_child_valid;
  logic [8:0]   member_child_node;
  logic [23:0]  member_child_extent;
  logic         member_child_dense;
  logic         member_child_hit;

  always_comb begin
    request_source[0] = pair_valid & (request_entry == pair_entry);
    request_source[1] = pair_valid & ({1'b0, request_entry} == {1'b0, pair_entry} + 10'd1);
  end

  always_comb begin
    if (member_source[1]) begin
      member = pair[1];
    end else if (member_source[0]) begin
      member = pair[0];
    end else begin
      member = decode_member(head_data[127:0]);
    end
  end

  assign member_valid = (member_source != '0) | head_valid;
  assign member_child_hit = member_child_valid & (member_child_node == member.child);

  // MULTIPLIER
  logic               product_start;
  logic [1:0]         product_start_tag;
  logic signed [33:0] product_multiplicand;
  logic [23:0]        product_multiplier;
  logic               product_done;
  logic [1:0]         product_tag;
  logic signed [57:0] product;

  dtfe_walker_multiplier u_multiplier (
    .clk          (clk),
    .reset        (reset),
    .start        (product_start),
    .start_tag    (product_start_tag),
    .multiplicand (product_multiplicand),
    .multiplier   (product_multiplier),
    .done         (product_done),
    .done_tag     (product_tag),
    .product      (product)
  );

  // STACK
  frame_t            top;
  frame_t            top_next;
  logic              top_load;
  logic [FRAME_BITS-1:0] next_bits;
  frame_t            next_frame;
  logic [FRAMES-1:0] level;
  logic              push;
  logic              pop;
  frame_t            resumed;

  dtfe_walker_stack #(
    .WIDTH (FRAME_BITS),
    .DEPTH (FRAMES)
  ) u_stack (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .clear       (start),
    .push        (push),
    .pop         (pop),
    .push_frame  (resumed),
    .next_frame  (next_bits),
    .level       (level)
  );

  assign next_frame = frame_t'(next_bits);

  // TEMPLATE OF THE CHILD FRAME
  // The setup of the last node built, or of the last frame popped, is kept, so further
  // instances of it push in one cycle.
  logic        template_valid;
  logic [8:0]  template_node;
  logic [1:0]  template_kind;
  logic        template_leaf;
  logic        template_per_block;
  logic        template_empty;
  logic [1:0]  template_error;    // found at setup, reported at the push after depth and base
  logic [8:0]  template_child;
  logic [23:0] template_count;
  logic [23:0] template_block_length;
  logic [8:0]  template_list;
  logic [23:0] template_extent;
  logic [31:0] template_stride;
  logic [49:0] template_step;     // byte stride over a dense child, else step between blocks
  logic        template_hit;
  logic        template_restore;

  logic [8:0]  build_node;
  logic        build_start;
  logic        build_root;
  logic        build_have_stride;
  logic        build_have_step;
  logic        build_step_issued;

  assign template_hit = template_valid & (template_node == top.child);

  // EMPTY NODES
  logic [ENTRIES-1:0] empty;
  logic               mark;

  // LEAF STATE, TOP OF STACK ONLY
  logic [50:0]      lane_base [LANES];
  logic [LANES-1:0] lane_bad;
  logic [50:0]      lane_advance;
  logic             lanes_step;
  logic [23:0]      generate_left;
  logic [11:0]      generate_good;     // elements left before the entry count
  logic [2:0]       generate_lanes;    // lanes left in the group being read
  logic [1:0]       generate_offset;
  logic             generate_carry;
  logic [9:0]       generate_entry;
  logic             generate_issue;
  logic [127:0]     carry_entry;
  logic [31:0]      part_displacement [LANES];
  logic [23:0]      part_elements [LANES];

  // OUTPUT CONTROL
  emit_t       emit;
  logic        fail;
  logic [1:0]  fail_status;
  logic        group_productive;
  logic        request;
  logic [8:0]  request_entry;
  logic        read_request;
  logic [8:0]  read_request_entry;
  logic        chain_read;
  logic [8:0]  chain_entry;
  logic        root_read;
  state_t      state_next;
  logic        template_build_done;

  // PUSH AND POP DATA
  logic [47:0] push_base;
  logic [49:0] base_plus_extent;
  logic [50:0] base_plus_step;
  logic        zero_size;
  frame_t      pushed;
  frame_t      parent;
  logic        pop_productive;

  assign push_base = (state == ROOT_PUSH) ? 48'd0 : top.child_base;
  assign base_plus_extent = {{2{top.child_base[47]}}, top.child_base} + {26'd0, top.extent};
  assign base_plus_step = {{3{top.child_base[47]}}, top.child_base} + {top.aux[49], top.aux};

  // A vector or contiguous node whose blocks are empty has no instances to walk.
  assign zero_size = ((template_kind == VECTOR) & (template_block_length == '0))
                   | (template_leaf & (template_kind == CONTIGUOUS) & (template_extent == '0))
                   | (template_leaf & (template_kind == VECTOR) & (template_extent == '0));

  always_comb begin
    pushed = '0;
    pushed.kind = template_kind;
    pushed.leaf = template_leaf & (template_kind != STRUCT);
    pushed.per_block = template_per_block;
    pushed.node = template_node;
    pushed.child = template_child;
    pushed.list = template_list;
    pushed.count = template_count;
    pushed.count_left = zero_size ? 24'd0 : template_count;
    pushed.block_left = template_block_length;
    pushed.block_length = template_block_length;
    pushed.extent = template_extent;
    pushed.aux = (template_kind == VECTOR) ? template_step : {{2{push_base[47]}}, push_base};
    pushed.child_base = push_base;
  end

  // The top frame as it resumes once the pushed child pops.
  always_comb begin
    resumed = top;
    resumed.child_base = base_plus_extent[47:0];
    resumed.child_base_bad = top.child_base_bad | ~fits48(58'(base_plus_extent), 50);
    resumed.block_left = top.block_left - 24'd1;
    case (top.kind)
      CONTIGUOUS: begin
        resumed.count_left = top.count_left - 24'd1;
      end
      VECTOR: begin
        if (top.block_left == 24'd1) begin
          resumed.count_left = top.count_left - 24'd1;
          resumed.block_left = top.block_length;
          resumed.child_base = base_plus_step[47:0];
          resumed.child_base_bad = top.child_base_bad | ~fits48(58'(base_plus_step), 51);
        end
      end
      default: begin
        if (top.block_left == 24'd1) begin
          resumed.ready = 1'b0;
          resumed.index = top.index + 24'd1;
          resumed.count_left = top.count_left - 24'd1;
        end
      end
    endcase
  end

  // The parent as it resumes after a pop. An empty child ends the parent's instances of it.
  assign pop_productive = top.productive | group_productive;

  always_comb begin
    parent = next_frame;
    if (pop_productive) begin
      parent.productive = 1'b1;
    end else if (next_frame.kind == STRUCT) begin
      // A member whose last instance was pushed has already moved on.
      if (next_frame.ready) begin
        parent.ready = 1'b0;
        parent.index = next_frame.index + 24'd1;
        parent.count_left = next_frame.count_left - 24'd1;
      end
    end else begin
      parent.ready = 1'b0;
      parent.count_left = '0;
    end
  end

  // VECTOR GROUPS
  logic [LANES-1:0] vector_valid;
  logic             vector_last;
  logic             vector_bad;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      vector_valid[k] = (top.count_left > 24'(k));
    end
  end

  assign vector_last = top.count_left <= 24'(LANES);
  assign vector_bad = |(vector_valid & lane_bad);

  // LIST READS
  // Each read brings two entries. The entry holding the next element is carried over from the
  // previous read, so a window of three entries holds any group of up to seven displacements.
  logic [3:0] window_elements;
  logic [3:0] available;
  logic [2:0] group_rest;
  logic [2:0] take;
  logic [3:0] advance;
  logic [1:0] carry_select;
  logic [2:0] fill_first;
  logic [2:0] fill_last;
  logic       take_group_done;
  logic       take_last;
  logic       generate_left_small;

  assign generate_issue = (state == WALK) & top.leaf & (top.kind == INDEXED)
                        & (generate_left != '0) & credit;

  assign generate_left_small = generate_left < 24'd8;

  always_comb begin
    if (top.per_block) begin
      window_elements = generate_carry ? 4'd6 : 4'd4;
    end else begin
      window_elements = generate_carry ? 4'd12 : 4'd8;
    end
    available = window_elements - {2'd0, generate_offset};

    if (generate_left_small && (generate_left[2:0] < generate_lanes)) begin
      group_rest = generate_left[2:0];
    end else begin
      group_rest = generate_lanes;
    end

    take = (available < {1'b0, group_rest}) ? available[2:0] : group_rest;
    take_group_done = take == group_rest;
    take_last = take_group_done & generate_left_small & (generate_left[2:0] == take);
    advance = {2'd0, generate_offset} + {1'b0, take};
    carry_select = top.per_block ? advance[2:1] : advance[3:2];

    fill_first = 3'(LANES) - generate_lanes;
    fill_last = fill_first + take;
    issue_tag = '0;
    issue_tag.list = generate_issue;
    issue_tag.use_carry = generate_carry;
    for (int k = 0; k < LANES; k++) begin
      issue_tag.fill[k] = (3'(k) >= fill_first) & (3'(k) < fill_last);
      issue_tag.group[k] = 3'(k) < fill_last;
      issue_tag.position[4 * k +: 4] = 4'(k) - {1'b0, fill_first} + {2'd0, generate_offset};
    end
    issue_tag.group_done = take_group_done;
    issue_tag.last = take_last;
    issue_tag.carry_select = carry_select;
    issue_tag.beyond = generate_good < 12'(take);
  end

  // LIST GROUP ASSEMBLY
  logic [383:0]     window;
  logic [1023:0]    window_wide;
  logic [LANES-1:0] list_filled;
  logic [LANES-1:0] list_valid;
  logic [31:0]      list_displacement [LANES];
  logic [23:0]      list_elements [LANES];
  logic [31:0]      fill_displacement [LANES];
  logic [23:0]      fill_elements [LANES];
  logic [LANES-1:0] slot_bad;
  logic             list_bad;

  assign window = list_tag.use_carry ? {list_data, carry_entry} : {128'd0, list_data};
  assign window_wide = {640'd0, window};

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic [3:0]  position;
      logic [63:0] slot;
      position = list_tag.position[4 * k +: 4];
      slot = window_wide[64 * position +: 64];
      list_filled[k] = list_tag.fill[k];
      if (top.per_block) begin
        fill_displacement[k] = slot[31:0];
        fill_elements[k] = slot[55:32];
        slot_bad[k] = list_filled[k] & (slot[63:56] != '0);
      end else begin
        fill_displacement[k] = window_wide[32 * position +: 32];
        fill_elements[k] = top.block_length;
        slot_bad[k] = 1'b0;
      end
      list_displacement[k] = list_filled[k] ? fill_displacement[k] : part_displacement[k];
      list_elements[k] = list_filled[k] ? fill_elements[k] : part_elements[k];
      list_valid[k] = list_tag.group[k] & (list_elements[k] != '0)
                    & (top.extent != '0);
    end
  end

  assign list_bad = list_tag.beyond | (|slot_bad);

  // STEP DECISION
  logic        step_room;         // the step counter stays short of its limit after this cycle
  logic        prefetch_child;
  logic        prefetch_member;
  logic        member_next;
  logic [24:0] next_member_entry;
  logic [23:0] parent_shifted;
  logic [24:0] parent_entry;
  logic        parent_reads;
  logic [24:0] member_entry;
  logic [24:0] element_entry;
  logic [23:0] element_shifted;
  logic [49:0] member_base;
  logic [31:0] element_displacement;
  logic [23:0] element_length;
  logic        element_bad;
  logic [58:0] element_base;

  assign member_entry = {16'd0, top.list} + {1'b0, top.index};
  assign next_member_entry = member_entry + 25'd1;

  // After a pop, an indexed or struct parent reads its next element or member at once.
  always_comb begin
    if (next_frame.kind == STRUCT) begin
      parent_shifted = next_frame.index;
    end else if (next_frame.per_block) begin
      parent_shifted = next_frame.index >> 1;
    end else begin
      parent_shifted = next_frame.index >> 2;
    end
  end

  assign parent_entry = {16'd0, next_frame.list} + {1'b0, parent_shifted};
  assign parent_reads = pop_productive & ~next_frame.ready & (next_frame.count_left != '0)
                      & ((next_frame.kind == STRUCT)
                         | ((next_frame.kind == INDEXED) & ~next_frame.leaf))
                      & (parent_entry < {15'd0, entries}) & step_room;
  assign step_room = steps < STEP_LIMIT_LOG2'((1 << STEP_LIMIT_LOG2) - 2);

  // A new frame asks at once for what its first step needs: the child's setup, or the first
  // member entry.
  assign prefetch_child = ~template_leaf & (template_kind != STRUCT)
                        & (template_child != template_node) & ~zero_size & (template_count != '0);
  assign prefetch_member = (template_kind == STRUCT) & (template_count != '0)
                         & ({1'b0, template_list} < entries) & step_room;
  assign element_shifted = top.per_block ? (top.index >> 1) : (top.index >> 2);
  assign element_entry = {16'd0, top.list} + {1'b0, element_shifted};
  assign member_base = top.aux + {{18{member.displacement[31]}}, member.displacement};
  assign element_base = {{9{top.aux[49]}}, top.aux} + {product[57], product};

  always_comb begin
    logic [63:0] slot;
    slot = top.index[0] ? head_data[127:64] : head_data[63:0];
    if (top.per_block) begin
      element_displacement = slot[31:0];
      element_length = slot[55:32];
      element_bad = slot[63:56] != '0;
    end else begin
      element_displacement = head_data[32 * top.index[1:0] +: 32];
      element_length = top.block_length;
      element_bad = 1'b0;
    end
  end

  always_comb begin
    state_next = state;
    top_next = top;
    top_load = 1'b0;
    push = 1'b0;
    pop = 1'b0;
    emit = EMIT_NONE;
    fail = 1'b0;
    fail_status = STATUS_OK;
    group_productive = 1'b0;
    mark = 1'b0;
    consume = 1'b0;
    request = 1'b0;
    request_entry = '0;
    chain_read = 1'b0;
    chain_entry = '0;
    lanes_step = 1'b0;
    member_next = 1'b0;
    template_build_done = 1'b0;
    product_start = 1'b0;
    product_start_tag = PRODUCT_STRIDE;
    product_multiplicand = '0;
    product_multiplier = '0;

    case (state)
      IDLE: begin
        if (commit_start) begin
          if (commit_status != STATUS_OK) begin
            fail = 1'b1;
            fail_status = commit_status;
          end else begin
            state_next = BUILD_NODE;
          end
        end
      end

      // ROOT OR CHILD NODE
      BUILD_NODE: begin
        if (head_valid) begin
          if (build_root && head_node_bad) begin
            consume = 1'b1;
            fail = 1'b1;
            fail_status = STATUS_FORMAT;
          end else if (build_root && head_node.dense) begin
            if (out_free) begin
              consume = 1'b1;
              emit = EMIT_ROOT;
              state_next = FINISH;
            end
          end else begin
            consume = 1'b1;
            if (head_node.kind == KIND_STRUCT) begin
              template_build_done = 1'b1;
            end else if ({1'b0, head_node.child} >= entries) begin
              template_build_done = 1'b1;
            end else if (head_node.child == CHILD_BYTE) begin
              if (head_node.kind == KIND_VECTOR) begin
                product_start = 1'b1;
                product_start_tag = PRODUCT_STRIDE;
                product_multiplicand = 34'(signed'(head_node.stride));
                product_multiplier = 24'd1;
                state_next = BUILD_PRODUCT;
              end else begin
                template_build_done = 1'b1;
              end
            end else begin
              chain_read = 1'b1;
              chain_entry = head_node.child;
              state_next = BUILD_CHILD;
            end
          end
        end
      end

      // GRANDCHILD EXTENT AND DENSE FLAG
      BUILD_CHILD: begin
        if (head_valid) begin
          consume = 1'b1;
          if (!head_node_bad && template_kind == VECTOR) begin
            product_start = 1'b1;
            product_start_tag = PRODUCT_STRIDE;
            product_multiplicand = 34'(signed'(template_stride));
            product_multiplier = head_node.extent;
            state_next = BUILD_PRODUCT;
          end else begin
            template_build_done = 1'b1;
          end
        end
      end

      // BYTE STRIDE AND STEP BETWEEN BLOCKS
      BUILD_PRODUCT: begin
        if (!build_step_issued && !template_leaf) begin
          product_start = 1'b1;
          product_start_tag = PRODUCT_STEP;
          product_multiplicand = 34'(signed'(template_stride))
                               - 34'(template_block_length) + 34'sd1;
          product_multiplier = template_extent;
        end
        if ((build_have_stride || (product_done && product_tag == PRODUCT_STRIDE))
            && (template_leaf || build_have_step
                || (product_done && product_tag == PRODUCT_STEP))) begin
          template_build_done = 1'b1;
        end
      end

      ROOT_PUSH: begin
        if (template_error != STATUS_OK) begin
          fail = 1'b1;
          fail_status = template_error;
        end else begin
          push = 1'b1;
          top_next = pushed;
          top_load = 1'b1;
          state_next = WALK;
        end
      end

      // STRUCT MEMBER
      // The read data can come straight from the macro, so the top frame loads whatever the
      // checks find, and a failed check only ends the walk.
      MEMBER_ENTRY: begin
        if (member_valid) begin
          consume = member_source == '0;
          top_next.child = member.child;
          top_next.block_left = member.block_length;
          top_next.child_base = member_base[47:0];
          top_next.child_base_bad = ~fits48(58'(member_base), 50);
          top_load = 1'b1;
          if (member.child == CHILD_BYTE) begin
            top_next.extent = 24'd1;
            top_next.member_dense = 1'b1;
          end else begin
            top_next.extent = member_child_extent;
            top_next.member_dense = member_child_dense;
          end
          top_next.ready = (member.child == CHILD_BYTE) | member_child_hit;
          if (member.bad || {1'b0, member.child} >= entries) begin
            fail = 1'b1;
            fail_status = STATUS_FORMAT;
          end else if (member.child == CHILD_BYTE || member_child_hit) begin
            state_next = WALK;
          end else begin
            chain_read = 1'b1;
            chain_entry = member.child;
            state_next = MEMBER_CHILD;
          end
        end
      end

      MEMBER_CHILD: begin
        if (head_valid) begin
          consume = 1'b1;
          top_next.extent = head_node.extent;
          top_next.member_dense = head_node.dense;
          top_next.ready = 1'b1;
          top_load = 1'b1;
          if (head_node_bad) begin
            fail = 1'b1;
            fail_status = STATUS_FORMAT;
          end else begin
            state_next = WALK;
          end
        end
      end

      // INDEXED ELEMENT OVER A CHILD THAT IS NOT DENSE
      ELEMENT_ENTRY: begin
        if (head_valid) begin
          consume = 1'b1;
          top_next.block_left = element_length;
          top_load = 1'b1;
          product_start = 1'b1;
          product_start_tag = PRODUCT_ELEMENT;
          product_multiplicand = 34'(signed'(element_displacement));
          product_multiplier = top.extent;
          if (element_bad) begin
            fail = 1'b1;
            fail_status = STATUS_FORMAT;
          end else begin
            state_next = ELEMENT_PRODUCT;
          end
        end
      end

      ELEMENT_PRODUCT: begin
        if (product_done) begin
          top_next.child_base = element_base[47:0];
          top_next.child_base_bad = ~fits48(element_base[57:0], 58) | (element_base[58] != element_base[57]);
          top_next.ready = 1'b1;
          top_load = 1'b1;
          state_next = WALK;
        end
      end

      WALK: begin
        if (steps == '1) begin
          // 2^30 - 1 steps complete; the walk fails when it needs one more.
          fail = 1'b1;
          fail_status = STATUS_RANGE;
        end else if (top.leaf && top.kind == VECTOR) begin
          if (top.count_left == '0) begin
            pop = 1'b1;
          end else if (out_free) begin
            if (vector_bad) begin
              fail = 1'b1;
              fail_status = STATUS_RANGE;
            end else begin
              emit = EMIT_VECTOR;
              group_productive = 1'b1;
              if (vector_last) begin
                pop = 1'b1;
              end else begin
                top_next.count_left = top.count_left - 24'(LANES);
                top_next.productive = 1'b1;
                top_load = 1'b1;
                lanes_step = 1'b1;
              end
            end
          end
        end else if (top.leaf && top.kind == CONTIGUOUS) begin
          if (top.count_left == '0) begin
            pop = 1'b1;
          end else if (out_free) begin
            emit = EMIT_SINGLE;
            group_productive = 1'b1;
            pop = 1'b1;
          end
        end else if (top.leaf && top.kind == INDEXED) begin
          if (top.count_left == '0) begin
            pop = 1'b1;
          end else if (stored_valid && (!list_tag.group_done || out_free)) begin
            consume = 1'b1;
            if (list_bad) begin
              fail = 1'b1;
              fail_status = STATUS_FORMAT;
            end else if (list_tag.group_done) begin
              emit = EMIT_LIST;
              group_productive = |list_valid;
              if (list_tag.last) begin
                pop = 1'b1;
              end else begin
                top_next.productive = top.productive | (|list_valid);
                top_load = 1'b1;
              end
            end
          end
        end else if (top.kind == STRUCT) begin
          if (!top.ready) begin
            if (top.count_left == '0) begin
              pop = 1'b1;
            end else if (member_entry >= {15'd0, entries}) begin
              fail = 1'b1;
              fail_status = STATUS_FORMAT;
            end else begin
              request = 1'b1;
              request_entry = member_entry[8:0];
              state_next = MEMBER_ENTRY;
            end
          end else if (top.member_dense) begin
            if (top.block_left == '0 || top.extent == '0) begin
              top_next.ready = 1'b0;
              top_next.index = top.index + 24'd1;
              top_next.count_left = top.count_left - 24'd1;
              top_load = 1'b1;
              member_next = 1'b1;
            end else if (out_free) begin
              if (top.child_base_bad) begin
                fail = 1'b1;
                fail_status = STATUS_RANGE;
              end else begin
                emit = EMIT_SINGLE;
                group_productive = 1'b1;
                top_next.productive = 1'b1;
                top_next.ready = 1'b0;
                top_next.index = top.index + 24'd1;
                top_next.count_left = top.count_left - 24'd1;
                top_load = 1'b1;
                member_next = 1'b1;
              end
            end
          end else if (top.block_left == '0 || (template_hit && template_empty)) begin
            top_next.ready = 1'b0;
            top_next.index = top.index + 24'd1;
            top_next.count_left = top.count_left - 24'd1;
            top_load = 1'b1;
          end else if (!template_hit) begin
            request = 1'b1;
            request_entry = top.child;
            state_next = BUILD_NODE;
          end else begin
            push = 1'b1;
          end
        end else begin
          if (top.kind == INDEXED && top.ready && top.block_left == '0) begin
            top_next.ready = 1'b0;
            top_next.index = top.index + 24'd1;
            top_next.count_left = top.count_left - 24'd1;
            top_load = 1'b1;
          end else if (top.count_left == '0) begin
            pop = 1'b1;
          end else if (!template_hit) begin
            request = 1'b1;
            request_entry = top.child;
            state_next = BUILD_NODE;
          end else if (template_empty) begin
            pop = 1'b1;
          end else if (top.kind == INDEXED && !top.ready) begin
            if (element_entry >= {15'd0, entries}) begin
              fail = 1'b1;
              fail_status = STATUS_FORMAT;
            end else begin
              request = 1'b1;
              request_entry = element_entry[8:0];
              state_next = ELEMENT_ENTRY;
            end
          end else begin
            push = 1'b1;
          end
        end

        // PUSH CHECKS
        if (push) begin
          if (level[FRAMES-1]) begin
            push = 1'b0;
            fail = 1'b1;
            fail_status = STATUS_FORMAT;
          end else if (top.child_base_bad) begin
            push = 1'b0;
            fail = 1'b1;
            fail_status = STATUS_RANGE;
          end else if (template_error != STATUS_OK) begin
            push = 1'b0;
            fail = 1'b1;
            fail_status = template_error;
          end else begin
            top_next = pushed;
            top_load = 1'b1;
          end
        end

        // NEXT MEMBER
        if (member_next && top.count_left != 24'd1 && next_member_entry < {15'd0, entries}
            && step_room) begin
          request = 1'b1;
          request_entry = next_member_entry[8:0];
          state_next = MEMBER_ENTRY;
        end

        // POP
        if (pop) begin
          mark = ~pop_productive;
          if (level[0]) begin
            state_next = FINISH;
          end else begin
            top_next = parent;
            top_load = 1'b1;
            if (parent_reads) begin
              request = 1'b1;
              request_entry = parent_entry[8:0];
              state_next = (next_frame.kind == STRUCT) ? MEMBER_ENTRY : ELEMENT_ENTRY;
            end
          end
        end
      end

      FINISH: begin
        if (out_free) begin
          emit = EMIT_FINISH;
          state_next = IDLE;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase

    if (template_build_done) begin
      state_next = build_root ? ROOT_PUSH : WALK;
    end

    // READ AHEAD
    if (push) begin
      if (prefetch_child) begin
        request = 1'b1;
        request_entry = template_child;
        state_next = BUILD_NODE;
      end else if (prefetch_member) begin
        request = 1'b1;
        request_entry = template_list;
        state_next = MEMBER_ENTRY;
      end
    end

    // An indexed frame reads its element as soon as its child is set up.
    if (template_build_done && !build_root && top.kind == INDEXED && !top.leaf && !top.ready
        && top.count_left != '0 && !empty[build_node] && element_entry < {15'd0, entries}
        && steps != '1) begin
      request = 1'b1;
      request_entry = element_entry[8:0];
      state_next = ELEMENT_ENTRY;
    end

    if (fail) begin
      state_next = FINISH;
    end

    if (abort && state != IDLE && state != FINISH) begin
      state_next = FINISH;
    end
  end

  // READS
  assign build_start = request & (state_next == BUILD_NODE);
  assign root_read = start & (commit_status == STATUS_OK);

  always_comb begin
    nb_read = read_request | chain_read | root_read | generate_issue;
    if (read_request) begin
      nb_read_entry = read_request_entry;
    end else if (chain_read) begin
      nb_read_entry = chain_entry;
    end else if (generate_issue) begin
      nb_read_entry = generate_entry[8:0] + {8'd0, generate_carry};
    end else begin
      nb_read_entry = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_request <= 1'b0;
      read_request_entry <= '0;
      read_pending <= 1'b0;
      read_pending_tag <= '0;
    end else begin
      read_request <= request & ~fail & ~((state_next == MEMBER_ENTRY) & (|request_source));
      read_request_entry <= request_entry;
      read_pending <= nb_read;
      read_pending_tag <= issue_tag;
    end
  end

  // COMMIT STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      entries <= '0;
      status <= STATUS_OK;
      steps <= '0;
    end else begin
      state <= state_next;
      if (start) begin
        entries <= commit_entries;
        status <= fail ? fail_status : STATUS_OK;
        steps <= '0;
      end else if (push || pop || emit == EMIT_VECTOR || emit == EMIT_LIST || emit == EMIT_SINGLE) begin
        steps <= steps + 1'b1;
      end
      if (!start && fail && status == STATUS_OK) begin
        status <= fail_status;
      end
    end
  end

  // EMPTY NODES
  always_ff @(posedge clk) begin
    if (reset || start) begin
      empty <= '0;
    end else if (mark) begin
      empty[top.node] <= 1'b1;
    end
  end

  // MEMBER PAIR AND MEMBER CHILD
  always_ff @(posedge clk) begin
    if (reset || start) begin
      pair_valid <= 1'b0;
      member_source <= '0;
      member_child_valid <= 1'b0;
    end else begin
      if (request && state_next == MEMBER_ENTRY) begin
        member_source <= request_source;
      end
      if (state == MEMBER_ENTRY && consume) begin
        pair_valid <= 1'b1;
      end
      if (state == MEMBER_CHILD && consume && !head_node_bad) begin
        member_child_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == MEMBER_ENTRY && consume) begin
      pair_entry <= member_entry[8:0];
      pair[0] <= decode_member(head_data[127:0]);
      pair[1] <= decode_member(head_data[255:128]);
    end
    if (state == MEMBER_CHILD && consume) begin
      member_child_node <= top.child;
      member_child_extent <= head_node.extent;
      member_child_dense <= head_node.dense;
    end
  end

  // TEMPLATE
  assign template_restore = (state == WALK) & pop & ~level[0];

  always_ff @(posedge clk) begin
    if (reset || start) begin
      template_valid <= 1'b0;
      build_root <= start;
      build_node <= '0;
      build_have_stride <= 1'b0;
      build_have_step <= 1'b0;
      build_step_issued <= 1'b0;
    end else begin
      if (build_start) begin
        template_valid <= 1'b0;
        build_root <= 1'b0;
        build_node <= request_entry;
        build_have_stride <= 1'b0;
        build_have_step <= 1'b0;
        build_step_issued <= 1'b0;
      end
      if (state == BUILD_PRODUCT && product_start) begin
        build_step_issued <= 1'b1;
      end
      if (state == BUILD_PRODUCT && product_done && product_tag == PRODUCT_STRIDE) begin
        build_have_stride <= 1'b1;
      end
      if (state == BUILD_PRODUCT && product_done && product_tag == PRODUCT_STEP) begin
        build_have_step <= 1'b1;
      end
      if (template_build_done) begin
        template_valid <= 1'b1;
        template_node <= build_node;
        template_empty <= empty[build_node];
      end
      if (template_restore) begin
        template_valid <= 1'b1;
        template_node <= top.node;
        template_empty <= mark;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == BUILD_NODE && head_valid && consume) begin
      template_kind <= head_node.kind[1:0];
      template_per_block <= head_node.per_block;
      template_child <= head_node.child;
      template_count <= head_node.count;
      template_block_length <= head_node.block_length;
      template_list <= head_node.list;
      template_stride <= head_node.stride;
      template_extent <= 24'd1;
      template_leaf <= 1'b1;
      template_error <= STATUS_OK;
      if (head_node_bad) begin
        template_error <= STATUS_FORMAT;
      end else if (head_node.kind != KIND_STRUCT && {1'b0, head_node.child} >= entries) begin
        template_error <= STATUS_FORMAT;
      end
      if (head_node.kind == KIND_STRUCT) begin
        template_leaf <= 1'b0;
      end
    end
    if (state == BUILD_CHILD && head_valid) begin
      template_extent <= head_node.extent;
      template_leaf <= head_node.dense;
      if (head_node_bad && template_error == STATUS_OK) begin
        template_error <= STATUS_FORMAT;
      end
    end
    if (state == BUILD_PRODUCT && product_done && product_tag == PRODUCT_STRIDE) begin
      if (!fits48(product, 58) && template_error == STATUS_OK) begin
        template_error <= STATUS_RANGE;
      end
      if (template_leaf) begin
        template_step <= product[49:0];
      end
    end
    if (state == BUILD_PRODUCT && product_done && product_tag == PRODUCT_STEP) begin
      template_step <= product[49:0];
    end

    // The popped frame still holds its node's setup, with its count kept aside.
    if (template_restore) begin
      template_kind <= top.kind;
      template_leaf <= top.leaf;
      template_per_block <= top.per_block;
      template_error <= STATUS_OK;
      template_child <= top.child;
      template_count <= top.count;
      template_block_length <= top.block_length;
      template_list <= top.list;
      template_extent <= top.extent;
      template_step <= top.aux;
    end
  end

  // TOP OF STACK
  logic top_clk;

  dtfe_clock_gate u_top_gate (
    .clk         (clk),
    .enable      (top_load),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (top_clk)
  );

  always_ff @(posedge top_clk) begin
    if (top_load) begin
      top <= top_next;
    end
  end

  // LEAF VECTOR LANES
  logic lanes_clk;
  logic lanes_load;

  assign lanes_load = (push & template_leaf & (template_kind == VECTOR)) | lanes_step;

  dtfe_clock_gate u_lanes_gate (
    .clk         (clk),
    .enable      (lanes_load),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (lanes_clk)
  );

  always_ff @(posedge lanes_clk) begin
    for (int k = 0; k < LANES; k++) begin
      logic [50:0] sum;
      if (push) begin
        sum = {{3{push_base[47]}}, push_base} + {template_step[49], template_step} * 51'(k);
        lane_base[k] <= sum;
        lane_bad[k] <= ~fits48(58'(sum), 51);
      end else if (lanes_step) begin
        sum = lane_base[k] + lane_advance;
        lane_base[k] <= sum;
        lane_bad[k] <= lane_bad[k] | ~fits48(58'(sum), 51);
      end
    end
    if (push) begin
      lane_advance <= {template_step[49], template_step} * 51'(LANES);
    end
  end

  // LIST GENERATOR
  logic [10:0] room;

  assign room = {1'b0, entries} - {2'd0, template_list};

  always_ff @(posedge clk) begin
    if (push && template_leaf && template_kind == INDEXED) begin
      generate_left <= template_count;
      generate_lanes <= 3'(LANES);
      generate_offset <= '0;
      generate_carry <= 1'b0;
      generate_entry <= {1'b0, template_list};
      if (room[10] || room == '0) begin
        generate_good <= '0;
      end else if (template_per_block) begin
        generate_good <= {room, 1'b0};
      end else begin
        generate_good <= {room[9:0], 2'b0};
      end
    end else if (generate_issue) begin
      generate_left <= generate_left - 24'(take);
      generate_lanes <= take_group_done ? 3'(LANES) : generate_lanes - take;
      generate_offset <= top.per_block ? {1'b0, advance[0]} : advance[1:0];
      generate_carry <= carry_select < (generate_carry ? 2'd3 : 2'd2);
      generate_entry <= generate_entry + {8'd0, carry_select};
      generate_good <= (generate_good < 12'(take)) ? '0 : generate_good - 12'(take);
    end
  end

  // LIST ASSEMBLY
  always_ff @(posedge clk) begin
    if (consume && state == WALK && list_tag.list) begin
      carry_entry <= window_wide[128 * list_tag.carry_select +: 128];
      for (int k = 0; k < LANES; k++) begin
        if (list_filled[k]) begin
          part_displacement[k] <= fill_displacement[k];
          part_elements[k] <= fill_elements[k];
        end
      end
    end
  end

  // GROUP OUTPUT
  lane_job_t emit_jobs [LANES];
  logic      emit_any;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      emit_jobs[k] = '0;
    end
    case (emit)
      EMIT_VECTOR: begin
        for (int k = 0; k < LANES; k++) begin
          emit_jobs[k].valid = vector_valid[k];
          emit_jobs[k].base = lane_base[k][47:0];
          emit_jobs[k].extent = top.extent;
          emit_jobs[k].elements = top.block_length;
        end
      end
      EMIT_LIST: begin
        for (int k = 0; k < LANES; k++) begin
          emit_jobs[k].valid = list_valid[k];
          emit_jobs[k].base = top.aux[47:0];
          emit_jobs[k].displacement = list_displacement[k];
          emit_jobs[k].extent = top.extent;
          emit_jobs[k].elements = list_elements[k];
        end
      end
      EMIT_SINGLE: begin
        emit_jobs[0].valid = 1'b1;
        emit_jobs[0].base = top.child_base;
        emit_jobs[0].extent = top.extent;
        emit_jobs[0].elements = (top.kind == STRUCT) ? top.block_left : top.count_left;
      end
      EMIT_ROOT: begin
        emit_jobs[0].valid = head_node.extent != '0;
        emit_jobs[0].extent = head_node.extent;
        emit_jobs[0].elements = 24'd1;
      end
      default: begin
      end
    endcase
    emit_any = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      emit_any = emit_any | emit_jobs[k].valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_out <= '0;
      for (int k = 0; k < LANES; k++) begin
        jobs[k] <= '0;
      end
    end else if (emit == EMIT_FINISH) begin
      group_out.valid <= 1'b0;
      group_out.finish <= 1'b1;
      group_out.status <= status;
      for (int k = 0; k < LANES; k++) begin
        jobs[k] <= '0;
      end
    end else if (emit != EMIT_NONE && emit_any) begin
      group_out.valid <= 1'b1;
      group_out.finish <= 1'b0;
      group_out.status <= STATUS_OK;
      for (int k = 0; k < LANES; k++) begin
        jobs[k] <= emit_jobs[k];
      end
    end else if (group_ready) begin
      group_out <= '0;
      for (int k = 0; k < LANES; k++) begin
        jobs[k].valid <= 1'b0;
      end
    end
  end

endmodule

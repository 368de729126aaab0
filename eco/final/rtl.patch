diff --git a/rtl/dtfe_pkg.sv b/rtl/dtfe_pkg.sv
index db854c7..7b7da74 100644
--- a/rtl/dtfe_pkg.sv
+++ b/rtl/dtfe_pkg.sv
@@ -19,7 +19,8 @@ package dtfe_pkg;
   localparam logic [2:0] KIND_VECTOR = 3'd1;
   localparam logic [2:0] KIND_INDEXED = 3'd2;
   localparam logic [2:0] KIND_STRUCT = 3'd3;
-  localparam logic [2:0] KIND_SUBARRAY = 3'd4;   // final revision only
+  localparam logic [2:0] KIND_SUBARRAY = 3'd4;
+  localparam int DIMENSIONS = 3;           // subarray dimensions at most
 
   // CHILD INDEX OF THE ONE-BYTE ELEMENT
   localparam logic [8:0] CHILD_BYTE = 9'd0;
@@ -44,7 +45,7 @@ package dtfe_pkg;
     logic [23:0] count;             // [47:24] blocks, instances or members
     logic [8:0]  list;              // [23:15] first list entry
     logic [8:0]  child;             // [14:6] 0 is the one-byte element
-    logic        spare;             // [5] zero
+    logic        order;             // [5] subarray order (1 Fortran), else zero
     logic        per_block;         // [4] indexed list holds lengths
     logic        dense;             // [3] one block [0, extent)
     logic [2:0]  kind;              // [2:0]
@@ -59,6 +60,14 @@ package dtfe_pkg;
     logic [8:0]  child;             // [8:0]
   } member_t;
 
+  // SUBARRAY DIMENSION ENTRY, ONE AN ENTRY FROM THE LIST POINTER ON, DIMENSION 0 FIRST
+  typedef struct packed {
+    logic [55:0] spare;             // [127:72] zero
+    logic [23:0] start;             // [71:48] child elements
+    logic [23:0] subsize;           // [47:24] child elements
+    logic [23:0] size;              // [23:0] child elements
+  } dimension_t;
+
   // INDEXED SLOT WITH LENGTH, TWO AN ENTRY
   typedef struct packed {
     logic [7:0]  spare;             // [63:56] zero
diff --git a/rtl/dtfe_walker.sv b/rtl/dtfe_walker.sv
index 58b02d6..e7dfc2c 100644
--- a/rtl/dtfe_walker.sv
+++ b/rtl/dtfe_walker.sv
@@ -83,7 +83,8 @@ module dtfe_walker
     MEMBER_CHILD,
     ELEMENT_ENTRY,
     ELEMENT_PRODUCT,
-    FINISH
+    FINISH,
+    SUBARRAY
   } state_t;
 
   typedef enum logic [2:0] {
@@ -165,8 +166,8 @@ module dtfe_walker
   logic    head_node_bad;
 
   assign head_node = node_t'(head_data[127:0]);
-  assign head_node_bad = head_node.kind[2]
-                       | head_node.spare
+  assign head_node_bad = (head_node.kind[2] & (head_node.kind[1:0] != 2'd0))
+                       | (head_node.order & (head_node.kind != KIND_SUBARRAY))
                        | (head_node.per_block & (head_node.kind != KIND_INDEXED));
 
   function automatic member_info_t decode_member(input logic [127:0] entry);
@@ -235,6 +236,58 @@ module dtfe_walker
     .product      (product)
   );
 
+  // SUBARRAY DECODER
+  logic        subarray_start;
+  logic        subarray_consume;
+  logic        subarray_read;
+  logic [8:0]  subarray_read_entry;
+  logic        subarray_done;
+  logic [1:0]  subarray_error;
+  logic        subarray_planes;
+  logic        subarray_leaf;
+  logic [23:0] subarray_count;
+  logic [23:0] subarray_block_length;
+  logic [49:0] subarray_step;
+  logic        plane_leaf;
+  logic [23:0] plane_count;
+  logic [23:0] plane_block_length;
+  logic [49:0] plane_step;
+  logic [8:0]  subarray_element;
+  logic [23:0] subarray_element_extent;
+  logic [47:0] subarray_offset;
+
+  dtfe_walker_subarray u_subarray (
+    .clk                (clk),
+    .reset              (reset),
+    .start              (subarray_start),
+    .run                (state == SUBARRAY),
+    .node_child         (head_node.child),
+    .node_list          (head_node.list),
+    .node_count         (head_node.count),
+    .node_order         (head_node.order),
+    .entries            (entries),
+    .head_data          (head_data),
+    .head_valid         (head_valid),
+    .head_bad           (head_node_bad),
+    .consume            (subarray_consume),
+    .read               (subarray_read),
+    .read_entry         (subarray_read_entry),
+    .done               (subarray_done),
+    .error              (subarray_error),
+    .planes             (subarray_planes),
+    .leaf               (subarray_leaf),
+    .count              (subarray_count),
+    .block_length       (subarray_block_length),
+    .step               (subarray_step),
+    .plane_leaf         (plane_leaf),
+    .plane_count        (plane_count),
+    .plane_block_length (plane_block_length),
+    .plane_step         (plane_step),
+    .element            (subarray_element),
+    .element_extent     (subarray_element_extent),
+    .offset             (subarray_offset)
+  );
+
   // STACK
   frame_t            top;
   frame_t            top_next;
@@ -282,6 +335,12 @@ module dtfe_walker
   logic [49:0] template_step;     // byte stride over a dense child, else step between blocks
   logic        template_hit;
   logic        template_restore;
+  logic        template_planes;   // a three-dimensional subarray, whose plane frame follows
+  logic        subarray_pending;  // a decoded subarray waits for its push
+  logic [47:0] instance_base;     // its instance base with the start offset
+  logic [48:0] instance_source;
+  logic [48:0] instance_element;
+  logic [48:0] instance_sum;
 
   logic [8:0]  build_node;
   logic        build_start;
@@ -336,7 +395,7 @@ module dtfe_walker
   frame_t      parent;
   logic        pop_productive;
 
-  assign push_base = (state == ROOT_PUSH) ? 48'd0 : top.child_base;
+  assign push_base = ((state == ROOT_PUSH) | subarray_pending) ? instance_base : top.child_base;
   assign base_plus_extent = {{2{top.child_base[47]}}, top.child_base} + {26'd0, top.extent};
   assign base_plus_step = {{3{top.child_base[47]}}, top.child_base} + {top.aux[49], top.aux};
 
@@ -603,6 +662,7 @@ module dtfe_walker
     lanes_step = 1'b0;
     member_next = 1'b0;
     template_build_done = 1'b0;
+    subarray_start = 1'b0;
     product_start = 1'b0;
     product_start_tag = PRODUCT_STRIDE;
     product_multiplicand = '0;
@@ -654,10 +714,28 @@ module dtfe_walker
               chain_entry = head_node.child;
               state_next = BUILD_CHILD;
             end
+            // A subarray goes to its decoder, which also takes the child read above. One
+            // already marked empty is skipped like any empty node, without that read.
+            if (head_node.kind == KIND_SUBARRAY && !head_node_bad) begin
+              if (empty[build_node]) begin
+                chain_read = 1'b0;
+                template_build_done = 1'b1;
+              end else begin
+                template_build_done = 1'b0;
+                subarray_start = 1'b1;
+                state_next = SUBARRAY;
+              end
+            end
           end
         end
       end
 
+      // SUBARRAY DIMENSIONS AND PRODUCTS
+      SUBARRAY: begin
+        consume = subarray_consume;
+        template_build_done = subarray_done;
+      end
+
       // GRANDCHILD EXTENT AND DENSE FLAG
       BUILD_CHILD: begin
         if (head_valid) begin
@@ -1001,12 +1079,16 @@ module dtfe_walker
   assign build_start = request & (state_next == BUILD_NODE);
   assign root_read = start & (commit_status == STATUS_OK);
 
+  // The decoder's reads come from its registers and take the last place but one, so the path
+  // from the read data to the next address stays as short as without them.
   always_comb begin
-    nb_read = read_request | chain_read | root_read | generate_issue;
+    nb_read = read_request | chain_read | root_read | generate_issue | subarray_read;
     if (read_request) begin
       nb_read_entry = read_request_entry;
     end else if (chain_read) begin
       nb_read_entry = chain_entry;
+    end else if (subarray_read) begin
+      nb_read_entry = subarray_read_entry;
     end else if (generate_issue) begin
       nb_read_entry = generate_entry[8:0] + {8'd0, generate_carry};
     end else begin
@@ -1125,8 +1207,10 @@ module dtfe_walker
         template_node <= build_node;
         template_empty <= empty[build_node];
       end
+      // A subarray frame is decoded again for each instance, because its push adds the start
+      // offset, unless it is empty and is only skipped.
       if (template_restore) begin
-        template_valid <= 1'b1;
+        template_valid <= ~((top.kind == VECTOR) & top.per_block) | mark;
         template_node <= top.node;
         template_empty <= mark;
       end
@@ -1186,6 +1270,69 @@ module dtfe_walker
       template_extent <= top.extent;
       template_step <= top.aux;
     end
+
+    // The subarray frame is marked by the per-block flag, which no base vector frame carries.
+    if (state == SUBARRAY && subarray_done) begin
+      template_kind <= VECTOR;
+      template_leaf <= subarray_leaf;
+      template_per_block <= 1'b1;
+      template_child <= subarray_planes ? build_node : subarray_element;
+      template_count <= subarray_count;
+      template_block_length <= subarray_block_length;
+      template_extent <= subarray_element_extent;
+      template_step <= subarray_step;
+    end
+    if ((state == SUBARRAY && subarray_done) || subarray_pending) begin
+      if (subarray_error != STATUS_OK) begin
+        template_error <= subarray_error;
+      end else if (instance_sum[48] != instance_sum[47]) begin
+        template_error <= STATUS_RANGE;
+      end else begin
+        template_error <= STATUS_OK;
+      end
+    end
+
+    // The plane frame pushes next, as the child of the frame just pushed.
+    if (push && template_planes) begin
+      template_leaf <= plane_leaf;
+      template_per_block <= 1'b0;
+      template_child <= subarray_element;
+      template_count <= plane_count;
+      template_block_length <= plane_block_length;
+      template_step <= plane_step;
+      template_error <= STATUS_OK;
+    end
+  end
+
+  // SUBARRAY INSTANCE BASE
+  // The base is followed until the push, since an indexed parent sets up its element after
+  // the decode, and the push takes it from a register. The element's product is added as a
+  // third term rather than through the element base, which keeps one adder on the path. An
+  // element base beyond 48 bits makes this sum wrong, but it also fails the push.
+  assign instance_source = build_root ? 49'd0
+                         : (state == ELEMENT_PRODUCT) ? top.aux[48:0] : {top.child_base[47], top.child_base};
+  assign instance_element = (!build_root && state == ELEMENT_PRODUCT) ? product[48:0] : 49'd0;
+  assign instance_sum = instance_source + instance_element + {1'b0, subarray_offset};
+
+  always_ff @(posedge clk) begin
+    if (reset || start) begin
+      subarray_pending <= 1'b0;
+      template_planes <= 1'b0;
+    end else if (state == SUBARRAY && subarray_done) begin
+      subarray_pending <= 1'b1;
+      template_planes <= subarray_planes;
+    end else if (push || build_start || template_restore) begin
+      subarray_pending <= 1'b0;
+      template_planes <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (start) begin
+      instance_base <= '0;
+    end else if ((state == SUBARRAY && subarray_done) || subarray_pending) begin
+      instance_base <= instance_sum[47:0];
+    end
   end
 
   // TOP OF STACK
diff --git a/rtl/dtfe_walker_subarray.sv b/rtl/dtfe_walker_subarray.sv
new file mode 100644
index 0000000..7d2a354
--- /dev/null
+++ b/rtl/dtfe_walker_subarray.sv
@@ -0,0 +1,480 @@
+// Subarray decoder: turns a subarray node into vector frame setups and a start offset.
+module dtfe_walker_subarray
+  import dtfe_pkg::*;
+(
+  input  logic         clk,
+  input  logic         reset,
+  input  logic         start,               // the walker takes the node from its read head
+  input  logic         run,                 // the walker waits for the decode
+  input  logic [8:0]   node_child,
+  input  logic [8:0]   node_list,
+  input  logic [23:0]  node_count,
+  input  logic         node_order,
+  input  logic [9:0]   entries,
+  input  logic [255:0] head_data,
+  input  logic         head_valid,
+  input  logic         head_bad,            // the head, read as a node, has a bad kind or spare bit
+  output logic         consume,
+  output logic         read,
+  output logic [8:0]   read_entry,
+  output logic         done,
+  output logic [1:0]   error,
+  output logic         planes,              // three dimensions, so the first frame steps over planes
+  output logic         leaf,
+  output logic [23:0]  count,
+  output logic [23:0]  block_length,
+  output logic [49:0]  step,
+  output logic         plane_leaf,          // the frame that each plane pushes
+  output logic [23:0]  plane_count,
+  output logic [23:0]  plane_block_length,
+  output logic [49:0]  plane_step,
+  output logic [8:0]   element,
+  output logic [23:0]  element_extent,
+  output logic [47:0]  offset
+);
+
+  typedef enum logic [1:0] {
+    IDLE,
+    GATHER,
+    PRODUCTS
+  } phase_t;
+
+  // Products are issued on a fixed schedule of slots, each result read LATENCY slots later.
+  localparam logic [3:0] LATENCY = 4'd4;
+  localparam logic [3:0] SLOT_ROW_INDEX = 4'd0;       // start[outer] x size[middle] + start[middle]
+  localparam logic [3:0] SLOT_PLANE_SIZE = 4'd1;      // size[middle] x size[inner]
+  localparam logic [3:0] SLOT_STRIDE = 4'd2;          // size[inner] x extent
+  localparam logic [3:0] SLOT_STEP = 4'd3;            // (size[inner] - subsize[inner] + 1) x extent
+  localparam logic [3:0] SLOT_ELEMENT_INDEX = 4'd4;   // row index x size[inner] + start[inner]
+  localparam logic [3:0] SLOT_PLANE_STEP = 4'd5;      // plane size x extent
+  localparam logic [3:0] SLOT_OFFSET = 4'd8;          // element index x extent
+  localparam logic [3:0] SLOT_LAST = SLOT_OFFSET + LATENCY;
+
+  // DIMENSION AS KEPT
+  // The spare bits of an entry are folded into one flag as its row is taken.
+  typedef struct packed {
+    logic [23:0] start;
+    logic [23:0] subsize;
+    logic [23:0] size;
+  } kept_t;
+
+  localparam kept_t UNIT = '{start: 24'd0, subsize: 24'd1, size: 24'd1};
+
+  // A dimension is bad when its selection leaves the array.
+  function automatic logic outside(input kept_t dimension);
+    logic [24:0] end_point;
+    end_point = {1'b0, dimension.start} + {1'b0, dimension.subsize};
+    return end_point > {1'b0, dimension.size};
+  endfunction
+
+  // DECODE STATE
+  phase_t      phase;
+  logic [8:0]  list;
+  logic [1:0]  dimensions;
+  logic        count_bad;
+  logic        order;
+  logic        child_range_bad;
+  logic        child_wait;
+  logic        child_bad;
+  logic        element_dense;
+  logic        first_issue;
+  logic        second_issue;
+  logic [1:0]  rows_wait;
+  logic        row_taken;
+  logic        gathered;
+  logic        list_bad;
+  logic        dimensions_good;
+  logic [9:0]  list_end;
+  logic [3:0]  slot;
+  logic        format_bad;
+  logic        format_error;
+  logic        three;
+
+  kept_t       dimension [DIMENSIONS];
+  logic        spare_bad [DIMENSIONS];
+  dimension_t  row_low;
+  dimension_t  row_high;
+
+  assign row_low = dimension_t'(head_data[127:0]);
+  assign row_high = dimension_t'(head_data[255:128]);
+
+  assign list_end = {1'b0, list} + {8'd0, dimensions} - 10'd1;
+  assign list_bad = list_end >= entries;
+  assign dimensions_good = ~count_bad & ~list_bad;
+  assign gathered = (phase == GATHER) & ~first_issue & ~second_issue & ~child_wait & (rows_wait == '0);
+  assign three = dimensions == 2'd3;
+
+  // READS
+  // The walker has already asked for the child node, so its data comes first.
+  assign read = run & (phase == GATHER) & ((first_issue & dimensions_good) | second_issue);
+  assign read_entry = second_issue ? list + 9'd2 : list;
+  assign consume = run & (phase == GATHER) & head_valid & (child_wait | (rows_wait != '0));
+
+  // A faulty node still runs the products, so the decode takes the same cycles whatever the
+  // checks find.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      phase <= IDLE;
+      first_issue <= 1'b0;
+      second_issue <= 1'b0;
+      child_wait <= 1'b0;
+      rows_wait <= '0;
+      slot <= '0;
+      done <= 1'b0;
+    end else begin
+      done <= 1'b0;
+      if (start) begin
+        phase <= GATHER;
+        first_issue <= 1'b1;
+        second_issue <= 1'b0;
+        child_wait <= (node_child != CHILD_BYTE) & ({1'b0, node_child} < entries);
+        rows_wait <= '0;
+      end else if (!run) begin
+        phase <= IDLE;
+        first_issue <= 1'b0;
+        second_issue <= 1'b0;
+        child_wait <= 1'b0;
+        rows_wait <= '0;
+      end else begin
+        if (first_issue) begin
+          first_issue <= 1'b0;
+          second_issue <= dimensions_good & three;
+          if (dimensions_good) begin
+            rows_wait <= three ? 2'd2 : 2'd1;
+          end
+        end else if (second_issue) begin
+          second_issue <= 1'b0;
+        end
+        if (consume) begin
+          if (child_wait) begin
+            child_wait <= 1'b0;
+          end else begin
+            rows_wait <= rows_wait - 2'd1;
+          end
+        end
+        // The products start as the last row is taken, or once nothing is left to wait for.
+        if (gathered || (consume && !child_wait && rows_wait == 2'd1)) begin
+          phase <= PRODUCTS;
+          slot <= '0;
+        end
+        if (phase == PRODUCTS) begin
+          slot <= slot + 4'd1;
+          if (slot == SLOT_LAST) begin
+            phase <= IDLE;
+            done <= 1'b1;
+          end
+        end
+      end
+    end
+  end
+
+  // NODE AND ENTRIES
+  always_ff @(posedge clk) begin
+    if (start) begin
+      element <= node_child;
+      list <= node_list;
+      order <= node_order;
+      dimensions <= node_count[1:0];
+      count_bad <= (node_count[23:2] != '0) | (node_count[1:0] == 2'd0);
+      child_range_bad <= {1'b0, node_child} >= entries;
+      child_bad <= 1'b0;
+      element_extent <= 24'd1;
+      element_dense <= 1'b1;
+      row_taken <= 1'b0;
+    end
+    if (consume && child_wait) begin
+      element_extent <= head_data[127:104];
+      element_dense <= head_data[3];
+      child_bad <= head_bad;
+    end
+    if (consume && !child_wait) begin
+      row_taken <= 1'b1;
+      if (row_taken) begin
+        dimension[2] <= '{start: row_low.start, subsize: row_low.subsize, size: row_low.size};
+        spare_bad[2] <= |row_low.spare;
+      end else begin
+        dimension[0] <= '{start: row_low.start, subsize: row_low.subsize, size: row_low.size};
+        spare_bad[0] <= |row_low.spare;
+        dimension[1] <= '{start: row_high.start, subsize: row_high.subsize, size: row_high.size};
+        spare_bad[1] <= |row_high.spare;
+      end
+    end
+  end
+
+  // CHECKS
+  // Each dimension is checked where it is kept, ahead of the order, which only selects. The
+  // checks take two register stages and settle long before the products, so they load in
+  // every cycle.
+  logic outside_flag [DIMENSIONS];
+
+  always_ff @(posedge clk) begin
+    for (int d = 0; d < DIMENSIONS; d++) begin
+      outside_flag[d] <= outside(dimension[d]);
+    end
+  end
+
+  always_comb begin
+    format_bad = ~dimensions_good | child_range_bad | child_bad;
+    for (int d = 0; d < DIMENSIONS; d++) begin
+      if (2'(d) < dimensions) begin
+        format_bad = format_bad | spare_bad[d] | outside_flag[d];
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    format_error <= format_bad;
+  end
+
+  // DIMENSION ORDER
+  // Dimensions run outermost first: dimension 0 in C order, the last one in Fortran order.
+  // A subarray of fewer than three dimensions is padded outside with dimensions of one element.
+  kept_t       inner;
+  kept_t       middle;
+  logic [23:0] outer_subsize;
+  logic [23:0] outer_start;
+
+  always_comb begin
+    inner = dimension[0];
+    middle = UNIT;
+    outer_subsize = UNIT.subsize;
+    outer_start = UNIT.start;
+    case ({order, dimensions})
+      {1'b0, 2'd2}: begin
+        inner = dimension[1];
+        middle = dimension[0];
+      end
+      {1'b0, 2'd3}: begin
+        inner = dimension[2];
+        middle = dimension[1];
+        outer_subsize = dimension[0].subsize;
+        outer_start = dimension[0].start;
+      end
+      {1'b1, 2'd2}: begin
+        middle = dimension[1];
+      end
+      {1'b1, 2'd3}: begin
+        middle = dimension[1];
+        outer_subsize = dimension[2].subsize;
+        outer_start = dimension[2].start;
+      end
+      default: begin
+      end
+    endcase
+  end
+
+  // The gap from the last element of a row to the first of the next settles in a register of
+  // its own, so no subtraction sits ahead of the operands.
+  logic [24:0] gap;
+
+  always_ff @(posedge clk) begin
+    gap <= {1'b0, inner.size} - {1'b0, inner.subsize} + 25'd1;
+  end
+
+  // MULTIPLIER
+  // Operands and results are unsigned and saturate: a value of 2^47 or more only keeps its
+  // over flag, which a zero multiplier clears.
+  logic [46:0] operand_a;
+  logic        operand_a_over;
+  logic [23:0] operand_b;
+  logic [23:0] operand_c;
+  logic [46:0] select_a;
+  logic        select_a_over;
+  logic [23:0] select_b;
+  logic [23:0] select_c;
+  logic [71:0] sum;
+  logic [46:0] product;
+  logic        product_over;
+
+  always_comb begin
+    select_a = '0;
+    select_a_over = 1'b0;
+    select_b = '0;
+    select_c = '0;
+    case (slot)
+      SLOT_ROW_INDEX: begin
+        select_a = {23'd0, outer_start};
+        select_b = middle.size;
+        select_c = middle.start;
+      end
+      SLOT_PLANE_SIZE: begin
+        select_a = {23'd0, middle.size};
+        select_b = inner.size;
+      end
+      SLOT_STRIDE: begin
+        select_a = {23'd0, inner.size};
+        select_b = element_extent;
+      end
+      SLOT_ELEMENT_INDEX: begin
+        select_a = product;
+        select_a_over = product_over;
+        select_b = inner.size;
+        select_c = inner.start;
+      end
+      SLOT_PLANE_STEP: begin
+        select_a = product;
+        select_a_over = product_over;
+        select_b = element_extent;
+      end
+      SLOT_STEP: begin
+        select_a = {22'd0, gap};
+        select_b = element_extent;
+      end
+      SLOT_OFFSET: begin
+        select_a = product;
+        select_a_over = product_over;
+        select_b = element_extent;
+      end
+      default: begin
+      end
+    endcase
+  end
+
+  always_ff @(posedge clk) begin
+    if (phase == PRODUCTS) begin
+      operand_a <= select_a;
+      operand_a_over <= select_a_over;
+      operand_b <= select_b;
+      operand_c <= select_c;
+    end
+  end
+
+  // CARRY-SAVE TREE
+  // The 24 partial products and the addend are reduced by full adders, four levels to six rows
+  // and three more to two, each ahead of a register, and the carry-propagate adder has a stage
+  // of its own. Carries out of bit 71 are dropped, which leaves the sum exact because it stays
+  // below 2^72.
+  localparam int FIRST_LEVELS = 4;
+  localparam int FIRST_ROWS [FIRST_LEVELS + 1] = '{25, 17, 12, 8, 6};
+  localparam int SECOND_LEVELS = 3;
+  localparam int SECOND_ROWS [SECOND_LEVELS + 1] = '{6, 4, 3, 2};
+
+  function automatic logic [143:0] compress(input logic [71:0] a, input logic [71:0] b,
+                                            input logic [71:0] c);
+    logic [71:0] carry;
+    carry = ((a & b) | (a & c) | (b & c)) << 1;
+    return {carry, a ^ b ^ c};
+  endfunction
+
+  logic [71:0] first [FIRST_LEVELS + 1][25];
+  logic [71:0] second [SECOND_LEVELS + 1][6];
+  logic [71:0] rows [6];
+  logic        rows_over;
+  logic [71:0] pair [2];
+  logic        pair_over;
+
+  always_comb begin
+    for (int r = 0; r < 24; r++) begin
+      first[0][r] = {25'd0, operand_a & {47{operand_b[r]}}} << r;
+    end
+    first[0][24] = {48'd0, operand_c};
+    for (int l = 0; l < FIRST_LEVELS; l++) begin
+      for (int r = 0; r < 25; r++) begin
+        first[l + 1][r] = '0;
+      end
+      for (int g = 0; g < FIRST_ROWS[l] / 3; g++) begin
+        {first[l + 1][2 * g + 1], first[l + 1][2 * g]} = compress(first[l][3 * g], first[l][3 * g + 1],
+                                                                  first[l][3 * g + 2]);
+      end
+      for (int r = 3 * (FIRST_ROWS[l] / 3); r < FIRST_ROWS[l]; r++) begin
+        first[l + 1][r - FIRST_ROWS[l] / 3] = first[l][r];
+      end
+    end
+  end
+
+  // The stages after the operands load in every cycle, to keep an enable mux off their paths.
+  // Their inputs only change while the operands load.
+  always_ff @(posedge clk) begin
+    for (int r = 0; r < 6; r++) begin
+      rows[r] <= first[FIRST_LEVELS][r];
+    end
+    rows_over <= operand_a_over & (operand_b != '0);
+  end
+
+  always_comb begin
+    for (int r = 0; r < 6; r++) begin
+      second[0][r] = rows[r];
+    end
+    for (int l = 0; l < SECOND_LEVELS; l++) begin
+      for (int r = 0; r < 6; r++) begin
+        second[l + 1][r] = '0;
+      end
+      for (int g = 0; g < SECOND_ROWS[l] / 3; g++) begin
+        {second[l + 1][2 * g + 1], second[l + 1][2 * g]} = compress(second[l][3 * g], second[l][3 * g + 1],
+                                                                    second[l][3 * g + 2]);
+      end
+      for (int r = 3 * (SECOND_ROWS[l] / 3); r < SECOND_ROWS[l]; r++) begin
+        second[l + 1][r - SECOND_ROWS[l] / 3] = second[l][r];
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    pair[0] <= second[SECOND_LEVELS][0];
+    pair[1] <= second[SECOND_LEVELS][1];
+    pair_over <= rows_over;
+  end
+
+  // SUM
+  assign sum = pair[0] + pair[1];
+
+  always_ff @(posedge clk) begin
+    product <= sum[46:0];
+    product_over <= pair_over | (|sum[71:47]);
+  end
+
+  // RESULTS
+  // Over a dense element the step between blocks is the byte stride, otherwise it is the step
+  // from the last element of a block to the first of the next.
+  logic [46:0] element_step;
+  logic        stride_over;
+  logic [46:0] plane_value;
+  logic        plane_over;
+  logic [46:0] offset_value;
+  logic        offset_over;
+
+  always_ff @(posedge clk) begin
+    if (phase == PRODUCTS && slot == SLOT_STRIDE + LATENCY) begin
+      stride_over <= product_over;
+      if (element_dense) begin
+        element_step <= product;
+      end
+    end
+    if (phase == PRODUCTS && slot == SLOT_STEP + LATENCY && !element_dense) begin
+      element_step <= product;
+    end
+    if (phase == PRODUCTS && slot == SLOT_PLANE_STEP + LATENCY) begin
+      plane_value <= product;
+      plane_over <= product_over;
+    end
+    if (phase == PRODUCTS && slot == SLOT_OFFSET + LATENCY) begin
+      offset_value <= product;
+      offset_over <= product_over;
+    end
+  end
+
+  // FRAME SETUP
+  // One or two dimensions give one vector over the element. Three give a vector over planes
+  // first, whose child is that vector.
+  always_comb begin
+    if (format_error) begin
+      error = STATUS_FORMAT;
+    end else if (stride_over || (three && plane_over) || offset_over) begin
+      error = STATUS_RANGE;
+    end else begin
+      error = STATUS_OK;
+    end
+  end
+
+  assign planes = three;
+  assign leaf = element_dense & ~three;
+  assign count = three ? outer_subsize : middle.subsize;
+  assign block_length = three ? 24'd1 : inner.subsize;
+  assign step = three ? {3'd0, plane_value} : {3'd0, element_step};
+  assign plane_leaf = element_dense;
+  assign plane_count = middle.subsize;
+  assign plane_block_length = inner.subsize;
+  assign plane_step = {3'd0, element_step};
+  assign offset = {1'b0, offset_value};
+
+endmodule

# CODE THAT NO INPUT REACHES
[[coverage.exclude]]
module = "dtfe_walker"
text = ["take = (available < {1'b0, group_rest})", "end else if (list_tag.group_done) begin", "generate_lanes <= take_group_done ? 3'(LANES) : generate_lanes - take;"]
reason = "At two lanes a group needs at most two list elements, and a read window holds at least three (four slots or eight displacements, less an offset of at most one slot or three displacements), so a group is always completed by one read."

[[coverage.exclude]]
module = "dtfe_walker"
text = ["if (head_valid) begin"]
reason = "BUILD_CHILD and MEMBER_CHILD follow a cycle that issued a chained node buffer read, whose data enters the read queue in the next cycle and passes its bypass, so head_valid is always high in both states. The same line in BUILD_NODE and ELEMENT_ENTRY matches too, and both of its arms are reached there."

[[coverage.exclude]]
module = "dtfe_iov_registers"
text = ["default: begin"]
reason = "The state register resets to IDLE and only ever loads IDLE, PERFORM or ANSWER, so the fourth code never occurs."

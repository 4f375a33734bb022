# Bad input: the line table squashes younger entries one cycle late, through a register after the decode.
s/^      end else if (squash_hit\[i\] \&\& /      end else if (squash_late[i] \&\& /
s/^      else if (squash_hit\[i\] \&\& !allocating)/      else if (squash_late[i] \&\& !allocating)/
s/^  assign alloc_squash = .*/&\n  logic [LB_ENTRIES-1:0] squash_late;\n  always_ff @(posedge clk) squash_late <= squash_hit;/

# Bad input: the reader sees a line four cycles after it arrives, so an idle line takes 9 cycles to its staging write.
s/arrived_ahead\[query_/arrived_late[query_/g
s/^  \/\/ QUERY$/&\n  logic [3:0][LB_ENTRIES-1:0] arrived_delay;\n  logic [LB_ENTRIES-1:0] arrived_late;\n  always_ff @(posedge clk) arrived_delay <= {arrived_delay[2:0], arrived};\n  assign arrived_late = arrived_ahead \& arrived_delay[3];/

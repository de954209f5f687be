// Staging write-port arbiter between pass write-back and ingress writes.
// Synthesis keeps the module whole, so its request and grant stay nets of the netlist that a
// metal-only change to the arbitration can take.
(* keep_hierarchy *)
module rsq_bank_arbiter (
    input  wire pass_write,     // sum stage writes back this cycle
    input  wire pass_pair,
    input  wire core_request,   // ingress head is free to be written
    input  wire core_pair,
    output wire core_grant
);

    // A pass write always takes its pair's port in the base revision
    assign core_grant = core_request & ~(pass_write & (pass_pair == core_pair));

endmodule

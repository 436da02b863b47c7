// ---------------------------------------------------------------------------
// id_patch.v
// ID register logic taken by spare cells
// ---------------------------------------------------------------------------

// The base answers 0x010 with apb_pslverr and zero read data, so the next
// read data of every bit is zero when the ID is read. Bits 11, 9 and 0 of
// the ID are set, and a read of it completes without the error.
module id_patch (
    input  wire [11:0] apb_paddr,
    input  wire        apb_pwrite,
    input  wire [2:0]  data_next,
    input  wire        error_next,
    output wire [2:0]  data_patched,
    output wire        error_patched
);

    wire id_read = (apb_paddr == 12'h010) & ~apb_pwrite;

    assign data_patched  = data_next | {3{id_read}};
    assign error_patched = error_next & ~id_read;

endmodule

// Write record of the mask macro models, read by the testbench
//
// Every fakeregfile_128x64 instance updates these variables on each write
// edge, because a model may not name modules of the bench. The latest_*
// variables describe the most recent write of any instance, and several
// instances can write on one edge, so the bench should follow the per-path
// arrays (keyed by the instance's %m path) to see every bank. Times are
// $time in the time unit of the model, and counts need no unit.
package macro_trace_pkg;

    longint unsigned mask_write_count = 0;

    longint unsigned latest_time = 0;
    string           latest_path = "";
    logic [6:0]      latest_address = '0;
    logic [63:0]     latest_data = '0;
    logic [63:0]     latest_mask = '0;

    longint unsigned path_count [string];
    longint unsigned path_time [string];

    function automatic void note_mask_write(
        input string       path,
        input longint unsigned now,
        input logic [6:0]  address,
        input logic [63:0] data,
        input logic [63:0] mask
    );
        mask_write_count = mask_write_count + 1;
        latest_time = now;
        latest_path = path;
        latest_address = address;
        latest_data = data;
        latest_mask = mask;
        if (path_count.exists(path))
            path_count[path] = path_count[path] + 1;
        else
            path_count[path] = 1;
        path_time[path] = now;
    endfunction

endpackage

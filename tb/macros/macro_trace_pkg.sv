// Write and read record of the mask macro models, read by the testbench
//
// Every fakeregfile_128x64 instance updates these variables on each write
// and read edge, because a model may not name modules of the bench. The
// latest_* variables describe the most recent write of any instance, and
// several instances can write on one edge, so the bench should follow the
// per-path arrays (keyed by the instance's %m path) to see every bank. Times
// are $time in the time unit of the model, and counts need no unit. While a
// monitor sets recording, every access is also queued in order, with the
// instance as a unit number, for the monitor to take out each cycle.
package macro_trace_pkg;

    typedef struct {
        int          unit;
        bit          write;
        logic [6:0]  address;
        logic [63:0] data;
        logic [63:0] mask;
    } mask_access_t;

    bit           recording = 0;
    int           path_unit [string];
    string        unit_path [$];
    mask_access_t accesses [$];

    function automatic void queue_access(
        input string       path,
        input bit          write,
        input logic [6:0]  address,
        input logic [63:0] data,
        input logic [63:0] mask
    );
        mask_access_t access;
        if (!path_unit.exists(path)) begin
            path_unit[path] = unit_path.size();
            unit_path.push_back(path);
        end
        access.unit = path_unit[path];
        access.write = write;
        access.address = address;
        access.data = data;
        access.mask = mask;
        accesses.push_back(access);
    endfunction

    longint unsigned mask_write_count = 0;

    longint unsigned latest_time = 0;
    string           latest_path = "";
    logic [6:0]      latest_address = '0;
    logic [63:0]     latest_data = '0;
    logic [63:0]     latest_mask = '0;

    longint unsigned path_count [string];
    longint unsigned path_time [string];
    logic [6:0]      path_address [string];
    logic [63:0]     path_data [string];

    longint unsigned path_read_count [string];
    logic [6:0]      path_read_address [string];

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
        path_address[path] = address;
        path_data[path] = data;
        if (recording)
            queue_access(path, 1'b1, address, data, mask);
    endfunction

    function automatic void note_mask_read(
        input string      path,
        input logic [6:0] address
    );
        if (path_read_count.exists(path))
            path_read_count[path] = path_read_count[path] + 1;
        else
            path_read_count[path] = 1;
        path_read_address[path] = address;
        if (recording)
            queue_access(path, 1'b0, address, '0, '0);
    endfunction

endpackage

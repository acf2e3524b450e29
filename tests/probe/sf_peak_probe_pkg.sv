// ============================================================================
// sf_peak_probe_pkg.sv  Per-cycle samples and intervals of the peak probe
// ============================================================================

`timescale 1ns/1ps

package sf_peak_probe_pkg;

  // One slice in one cycle of the measuring window
  typedef struct {
    int busy;
    int held;
    int asking;
    int queued;
    int demand;
    int sent;
    int hold;
    int slots;
    int span;
    int head_wait;
    int no_entry;
    int no_credit;
    int set_aside;
    int set_wait;
    int older_wait;
    int ready;
    int in_flight;
  } sample_t;

  // Issue of the cycle, for the refusal's cause
  localparam int HOLD_NONE      = 0;
  localparam int HOLD_ISSUED    = 1;
  localparam int HOLD_RETRY     = 2;
  localparam int HOLD_RESPONSE  = 3;
  localparam int HOLD_CONFLICT  = 4;
  localparam int HOLD_WRITE     = 5;
  localparam int HOLD_KINDS     = 6;

  // What the retry slot at the head waits on
  localparam int WAIT_EMPTY     = 0;
  localparam int WAIT_SET       = 1;
  localparam int WAIT_OLDER     = 2;
  localparam int WAIT_CREDIT    = 3;
  localparam int WAIT_READY     = 4;
  localparam int WAIT_FLIGHT    = 5;
  localparam int WAIT_DONE      = 6;

  // Times are mesh cycles from the first cycle of the window
  typedef struct {
    longint start;
    longint stop;
  } interval_t;

  int        entries = 24;
  sample_t   samples [8][$];
  interval_t entry_held [8][$];
  interval_t entry_idle [8][$];
  interval_t ask_wait [8][$];
  interval_t grant_wait [8][$];
  longint    asks_dropped [8];
  longint    grants_unasked [8];
  longint    credits_returned [8];

  // Top, one entry a window cycle: the slice whose lookup credits hold the
  // steering's head (or -1), and the free link credits
  int        head_stalled [$];
  int        pool [$];
  longint    first_refusal = -1;
  longint    refused_cycles = 0;

  function automatic string wait_name(int kind);
    case (kind)
      WAIT_EMPTY:  return "empty";
      WAIT_SET:    return "set pending";
      WAIT_OLDER:  return "older waiter";
      WAIT_CREDIT: return "credit or entry";
      WAIT_READY:  return "ready";
      WAIT_FLIGHT: return "in flight";
      default:     return "done";
    endcase
  endfunction

  function automatic string hold_name(int kind);
    case (kind)
      HOLD_NONE:     return "no lookup";
      HOLD_ISSUED:   return "issued";
      HOLD_RETRY:    return "no retry slot";
      HOLD_RESPONSE: return "no response credit";
      HOLD_CONFLICT: return "set conflict";
      HOLD_WRITE:    return "write port";
      default:       return "";
    endcase
  endfunction

endpackage

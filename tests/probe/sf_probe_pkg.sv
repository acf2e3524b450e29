// ============================================================================
// sf_probe_pkg.sv  Wait and credit counts of the rate probe
// ============================================================================

`timescale 1ns/1ps

package sf_probe_pkg;

  // Lookup-cycles by cause, per slice
  typedef enum int {
    WAIT_INPUT_QUEUE,
    HOLD_ANY,
    HOLD_WRITE_PORT,
    HOLD_SET_CONFLICT,
    HOLD_RESPONSE_CREDIT,
    HOLD_RETRY_SPACE,
    RETRY_SET_TRACKER,
    RETRY_SET_OLDER,
    RETRY_TRACKER_ENTRY,
    RETRY_LINK_CREDIT,
    RETRY_CREDIT_HELD,
    RETRY_READY,
    RETRY_IN_FLIGHT,
    RESPONSE_CREDITS_FREE,
    CREDIT_IDLE,
    CREDIT_FOR_WAITER,
    CREDIT_ASKING,
    PORT_STALL_FULL,
    PORT_STALL_WRITE_PORT,
    PORT_STALL_SET_CONFLICT,
    PORT_STALL_RESPONSE_CREDIT,
    PORT_STALL_REPLAY,
    PORT_STALL_ISSUING,
    PORT_STALL_QUEUED,
    CYCLES,
    COUNT_LOOKUPS,
    COUNT_RETRIES,
    COUNT_RETRY_SET,
    COUNT_RETRY_CREDIT,
    COUNT_RETRY_NO_ENTRY,
    COUNT_BINV_NEW,
    COUNT_BINV_REPLAY,
    COUNT_GRANTS,
    COUNT_RETURNS,
    ASK_TO_GRANT,
    ASK_GRANTED,
    GRANT_TO_USE,
    GRANT_USED,
    USE_TO_GRANT,
    USE_REGRANTED,
    COUNTS
  } count_t;

  longint slice_counts [8][COUNTS];

  // Link credits at the top, summed over the window's cycles
  longint top_cycles;
  longint top_pool;
  longint top_held;
  longint top_block;
  longint top_port_stalls;
  longint top_idle_outputs;

  function automatic string count_name(count_t index);
    case (index)
      WAIT_INPUT_QUEUE:      return "input queue, lookups waiting";
      HOLD_ANY:              return "issue held, any hold";
      HOLD_WRITE_PORT:       return "issue held, tag write-port stall";
      HOLD_SET_CONFLICT:     return "issue held, set in stage 3 or 4";
      HOLD_RESPONSE_CREDIT:  return "issue held, no response credit";
      HOLD_RETRY_SPACE:      return "issue held, no retry slot";
      RETRY_SET_TRACKER:     return "retry, set pending on a tracker entry";
      RETRY_SET_OLDER:       return "retry, behind an older lookup to the set";
      RETRY_TRACKER_ENTRY:   return "retry, credit waiter with no tracker entry";
      RETRY_LINK_CREDIT:     return "retry, credit waiter, slice holds no credit";
      RETRY_CREDIT_HELD:     return "retry, credit waiter, credit held";
      RETRY_READY:           return "retry, other slot ready or selected";
      RETRY_IN_FLIGHT:       return "retry, replay read or in the pipeline";
      RESPONSE_CREDITS_FREE: return "response credits free at issue";
      CREDIT_IDLE:           return "link credit held, no waiter";
      CREDIT_FOR_WAITER:     return "link credit held for a waiter";
      CREDIT_ASKING:         return "asking for a link credit";
      PORT_STALL_FULL:            return "steering blocked on the slice";
      PORT_STALL_WRITE_PORT:      return "  and issue held by the write port";
      PORT_STALL_SET_CONFLICT:    return "  and issue held by a set conflict";
      PORT_STALL_RESPONSE_CREDIT: return "  and issue held for a response credit";
      PORT_STALL_REPLAY:          return "  and a replay issuing ahead";
      PORT_STALL_ISSUING:         return "  and a new lookup issuing";
      PORT_STALL_QUEUED:          return "  lookups in its input queue";
      default:               return "";
    endcase
  endfunction

endpackage

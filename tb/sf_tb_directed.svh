// ============================================================================
// sf_tb_directed.svh  Directed tests and their hook
// ============================================================================

  `include "sf_tb_order.svh"
  `include "sf_tb_faults.svh"
  `include "sf_tb_inject.svh"
  `include "sf_tb_flow.svh"
  `include "sf_tb_protocol.svh"
  `include "sf_tb_corners.svh"
  `include "sf_tb_credits.svh"
  `include "sf_tb_credit_races.svh"
  `include "sf_tb_waiters.svh"
  `include "sf_tb_inject_race.svh"

  // ==========================================================================
  // Hook
  // ==========================================================================

  // The run calls this for every test it does not measure itself. With run
  // low it only gives the watchdog in cycles, which is 0 for an unknown name.
  task automatic directed_test(input string name, input bit run, output longint watchdog);
    watchdog = 0;
    case (name)
      "retry_order":         begin watchdog = 16000; if (run) test_retry_order(); end
      "register_reset":      begin watchdog =  8000; if (run) test_register_reset(); end
      "parity":              begin watchdog = 23000; if (run) test_parity(); end
      "full_trackers":       begin watchdog = 40000; if (run) test_full_trackers(); end
      "backpressure":        begin watchdog = 25000; if (run) test_backpressure(); end
      "credit_burst":        begin watchdog = 25000; if (run) test_credit_burst(); end
      "mesh_reset":          begin watchdog = 25000; if (run) test_mesh_reset(); end
      "registers":           begin watchdog = 25000; if (run) test_registers(); end
      "stress":              begin watchdog = 35000; if (run) test_stress(); end
      "protocol":            begin watchdog = 30000; if (run) test_protocol(); end
      "coherence":           begin watchdog = 30000; if (run) test_coherence(); end
      "reset_skew":          begin watchdog = 12000; if (run) test_reset_skew(); end
      "plru":                begin watchdog = 30000; if (run) test_plru(); end
      "quiet_hits":          begin watchdog =  6000; if (run) test_quiet_hits(); end
      "near_sets":           begin watchdog =  9000; if (run) test_near_sets(); end
      "tracker_sets":        begin watchdog =  8000; if (run) test_tracker_sets(); end
      "poison_second_fault": begin watchdog = 25000; if (run) test_poison_second_fault(); end
      "inject_rewrite":      begin watchdog =  8000; if (run) test_inject_rewrite(); end
      "credit_slots":        begin watchdog =  8000; if (run) test_credit_slots(); end
      "wake_slots":          begin watchdog =  8000; if (run) test_wake_slots(); end
      "credit_order":        begin watchdog =  8000; if (run) test_credit_order(); end
      "credit_two_held":     begin watchdog =  8000; if (run) test_credit_two_held(); end
      "credit_recall":       begin watchdog = 10000; if (run) test_credit_recall(); end
      "credit_reset":        begin watchdog =  8000; if (run) test_credit_reset(); end
      "credit_depths":       begin watchdog = 30000; if (run) test_credit_depths(); end
      "credit_bursts":       begin watchdog = 10000; if (run) test_credit_bursts(); end
      "poison_neighbours":   begin watchdog = 12000; if (run) test_poison_neighbours(); end
      "credit_back_to_back": begin watchdog = 15000; if (run) test_credit_back_to_back(); end
      "credit_return_race":  begin watchdog = 12000; if (run) test_credit_return_race(); end
      "credit_starve":       begin watchdog =  8000; if (run) test_credit_starve(); end
      "credit_replay_hit":   begin watchdog =  6000; if (run) test_credit_replay_hit(); end
      "credit_flags":        begin watchdog =  8000; if (run) test_credit_flags(); end
      "binv_merge_pair":     begin watchdog =  6000; if (run) test_binv_merge_pair(); end
      "response_turn":       begin watchdog = 12000; if (run) test_response_turn(); end
      "tracker_wait_own":    begin watchdog =  4000; if (run) test_tracker_wait_own(); end
      "lone_waiter":         begin watchdog =  6000; if (run) test_lone_waiter(); end
      "wrapped_waiters":     begin watchdog =  8000; if (run) test_wrapped_waiters(); end
      "inject_rearm":        begin watchdog = 30000; if (run) test_inject_rearm(); end
      default: ;
    endcase
  endtask

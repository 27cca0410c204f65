# Hand-built mutants of the repeat logic of release 1.1, each a change of one
# line of the patched rce_encoder.v. make repeat-mutants builds each one in a
# copy of the patched RTL and runs the bench's +test=repeat on it, which must
# fail. Each mutant is a line 'mutant NAME', then the line as patched after
# '- ' and the line as mutated after '+ ', blanks kept as written.

mutant send_no_repeat
- assign send          = check_alert & (~check_seen | check_repeat);
+ assign send          = check_alert & ~check_seen;

mutant claim_no_repeat
- assign claim         = check_alert & ~check_seen & ~check_repeat;
+ assign claim         = check_alert & ~check_seen;

mutant drop_no_repeat
- assign drop          = check_alert & check_seen & ~check_repeat;
+ assign drop          = check_alert & check_seen;

mutant ahead_send
- assign action_seen_ahead  = claim & (check_slot == action_slot) & (check_id == action_word[7:0]);
+ assign action_seen_ahead  = send & (check_slot == action_slot) & (check_id == action_word[7:0]);

mutant gate_send
-         assign reported_enable = core_reset | apply_batch | (claim & (check_slot == SLOT));
+         assign reported_enable = core_reset | apply_batch | (send & (check_slot == SLOT));

mutant header_no_clear
-     check_seen <= ~apply_batch & (action_seen_stored | action_seen_ahead);
+     check_seen <= action_seen_stored | action_seen_ahead;

mutant repeat_bit29
-     check_repeat <= action_valid & action_word[30];
+     check_repeat <= action_valid & action_word[29];

mutant repeat_zero
-     check_repeat <= action_valid & action_word[30];
+     check_repeat <= 1'b0;

# Bad input of make repeat-mutants: a change that leaves the logic as it is,
# which +test=repeat cannot catch, so that the check must fail on it.

mutant repeat_unchanged
-     check_repeat <= action_valid & action_word[30];
+     check_repeat <= action_valid & action_word[30]; // unchanged

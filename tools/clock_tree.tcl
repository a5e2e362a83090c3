# Clock tree hook

# Even out the register tree with laypnr's own repair
# The builder balances the 312 gated subtrees only coarsely, and the gated branches of the sort network and of one
# input-stream gate ended 20 to 30 ps after the median. Rounds are judged by skew alone, with no skew spent on paths.
repair_clock_tree -max_skew 30 -useful_skew 0 -judge_by skew -rounds 3

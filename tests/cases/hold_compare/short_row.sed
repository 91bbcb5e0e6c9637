# A hold row cut short: its start is missing
1s/\tf1\/QN$//

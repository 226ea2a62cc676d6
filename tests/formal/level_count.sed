s/(level == LEVEL_W'(MAX_LEVELS))/((level ^ LEVEL_W'(t == 10 ? 2 : 0)) == LEVEL_W'(MAX_LEVELS))/
s/level <= level + 1'b1;/level <= (level ^ LEVEL_W'(t == 10 ? 2 : 0)) + 1'b1;/

# Derivative survivor 98: the feeder of tile 3 also opens the windows of engines 2 and 3, which two engines per tile lack
s/assign window_used = int'(engine) < ENGINES_PER_TILE;/assign window_used = TILE == 3 ? 1'b1 : int'(engine) < ENGINES_PER_TILE;/

# The stream still runs at a level of exactly high water
/assign below_\(now\|up\|down\)\[s\]/s/< HIGH_WATER/<= HIGH_WATER/

# The stall request rises one entry late, so the two beats that the lanes
# still deliver overrun the staging and the oldest unread beat is lost
s/stall <= committed >= 10'(ENTRIES - 2);/stall <= committed >= 10'(ENTRIES - 1);/

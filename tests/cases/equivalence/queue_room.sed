s/assign queue_room = count != 6'(DEPTH);/assign queue_room = count != 6'(DEPTH - 1);/

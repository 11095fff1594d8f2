/current_check <= head_check;/d
/current_footprint <= head_pop/a\
    current_check <= head_check;

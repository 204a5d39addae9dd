s/^\(  FIX_A_HEAD *: *\)true;/\1false;/
s/^\(  FIX_A_STAGE_X *: *\)true;/\1false;/
s/^\(  FIX_A_RECALL_WAIT *: *\)true;/\1false;/

s/^\(  FIX_A_STAGE_X *: *\)true;/\1false;/

s/^\(  FIX_A_HEAD *: *\)true;/\1false;/

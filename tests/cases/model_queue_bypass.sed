s/^\(  QUEUE_BYPASS *: *\)true;/\1false;/

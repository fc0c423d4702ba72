# Outline of the partition for the channel cases
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tra_part
  CLASS BLOCK ;
  SIZE 176.958 BY 166.59 ;
END tra_part

END LIBRARY

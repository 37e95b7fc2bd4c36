# Bad input for scripts/pin_table.py: a signal pin without a shape (exit 1).
MACRO papayo_bwr
  SIZE 226.368 BY 141.48 ;
  PIN mesh_req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
  END mesh_req_valid
END papayo_bwr

# Register added off the clock, whose data pin nothing times
set block [ord::get_db_block]
set flop [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbpq_1] stray_flop]
[$flop findITerm D] connect [[$block findBTerm cload_valid] getNet]

# Expect: pin frame_slot\[1\] of release 1.5 is missing from the abstract
# The layout's port frame_slot[1] is named frame_slot_1_, as synthesis names a bus bit that it has
# flattened, in the abstract, DEF and pin order alike
set lef_text [string map {"PIN frame_slot\[1\]\n" "PIN frame_slot_1_\n" "END frame_slot\[1\]\n" "END frame_slot_1_\n"} $lef_text]
set def_text [string map {"- frame_slot\[1\] + NET frame_slot\[1\] +" "- frame_slot_1_ + NET frame_slot_1_ +"} $def_text]
set pins_text [string map {"\nframe_slot\[1\]," "\nframe_slot_1_,"} $pins_text]

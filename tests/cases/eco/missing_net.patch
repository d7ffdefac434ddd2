# The net named in the connection does not exist, so the stage must stop
connect u_tag_array.g_way[0].u_tag.u_macro/ce_in eco_missing

# A tag macro is no spare, so the stage must stop at the first line
take u_tag_array.g_way[0].u_tag.u_macro

# Far loads of u_fill_path.pack.line_tag[6] behind the spare buffer of
# cluster c05, which stands among them; the function is unchanged
take       spare_c05_bufx4f_0
select     far loads _03999_ -beyond 40
net        eco_line_tag_6_far
disconnect @far
connect    @far eco_line_tag_6_far
connect    spare_c05_bufx4f_0/A _03999_
connect    spare_c05_bufx4f_0/Y eco_line_tag_6_far

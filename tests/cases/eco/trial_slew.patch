# Two changes that keep the function, on a layout whose far loads of
# net7841 (place7842, a BUFx5 of the placement repair with 31 loads) saw
# up to 329.5 ps of slew at SS against the 320 ps limit (trial T7):
#
# the loads of net7841 more than 40 um from its driver go behind the spare
# buffer of cluster c08, which stands among them
take       spare_c08_bufx4f_0
select     south loads net7841 -beyond 40
net        eco_net7841_far
disconnect @south
connect    @south eco_net7841_far
connect    spare_c08_bufx4f_0/A net7841
connect    spare_c08_bufx4f_0/Y eco_net7841_far
#
# and, as in trial_rebuffer.patch, the far loads of
# u_fill_path.pack.line_tag[6] go behind the spare buffer of cluster c05
take       spare_c05_bufx4f_0
select     far loads _03999_ -beyond 40
net        eco_line_tag_6_far
disconnect @far
connect    @far eco_line_tag_6_far
connect    spare_c05_bufx4f_0/A _03999_
connect    spare_c05_bufx4f_0/Y eco_line_tag_6_far

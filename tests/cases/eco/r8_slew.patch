# A change that keeps the function, on run R8's layout, whose loads of
# net13353 (wire13388, a BUFx24 of the placement repair with 128 loads)
# farthest from the driver saw up to 336.9 ps of slew at FF against the
# 320 ps limit (sign-off run S25): the loads more than 25 um from the
# driver go behind the spare buffer of cluster c38, which stands among them
take       spare_c38_bufx4f_0
select     far loads net13353 -beyond 25
net        eco_net13353_far
disconnect @far
connect    @far eco_net13353_far
connect    spare_c38_bufx4f_0/A net13353
connect    spare_c38_bufx4f_0/Y eco_net13353_far
